# Stage recipes shared by the block build and its ECO builds

# A stage reruns when the hash of its inputs and settings changes, not when a file is only touched.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to LOGS and appends its wall time to REPORTS/runtime.txt.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	tail -n 20 $(LOGS)/$(1).log; exit $$status
endef
