=============
Lohr-DOF plan
=============

Lohr-DOF blurs each video frame by depth. It takes one pixel per core cycle in
vertical stripes, builds a four-level binomial pyramid of premultiplied color
and coverage, fills the uncovered parts of each level from the next coarser
one, and writes every output pixel as a depth-selected blend of two levels,
divided by its coverage and rounded to 10 bits. The datapath never stalls.
Every slot carries a valid bit, so the latency from an input pixel to its
output pixel is one constant, 2,746 core cycles.

The block is a flat hard macro, ``lohr_dof``, on ASAP7 at 1.125 GHz, with
about 65,000 cells (planned at 50,000, see Size by unit) and eight single-port
SRAMs. What the ports and registers show is specified in the interface
document. This document is the design behind it, with its floorplan and
clocking.


Stripes and frame timing
========================

Stripe format
-------------

A frame is sent stripe by stripe from left to right, and each stripe from top
to bottom. A stripe is 128 pixels of the frame wide and each of its rows is
160 beats, one per slot:

===========  ======  ================================================
Columns      Pixels  Content
===========  ======  ================================================
0 to 15      16      left apron, frame columns 128s-16 to 128s-1
16 to 143    128     core, frame columns 128s to 128s+127
144 to 159   16      right apron, frame columns 128s+128 to 128s+143
===========  ======  ================================================

Here s is the stripe index. The apron is 2^LEVELS = 16 pixels, because the
[1 2 1] filters and the final bilinear tap reach about 2^LEVELS - 1 pixels at
the coarsest level. Apron pixels outside the frame (the left apron of stripe 0
and the right apron of the last stripe) keep their color and depth, but the
block forces their coverage to 0. Rows above row 0 and below row H-1 are
zero-coverage rows, so push-pull fills the frame borders.

Only core pixels leave the block, 128 per row. A 3840-wide frame is 30
stripes.

Row order and LAG
-----------------

Pyramid rows become complete in a fixed order. P_1 row i is complete with
input row 2i+1, P_2 row m with input row 4m+3 and P_3 row n with input row
8n+7. The fill up-samples with the rows y >> 1 and (y + 1) >> 1 of the next
coarser level, so F_1 row r needs F_2 rows up to ceil(r/2), and F_2 row m
needs F_3 = P_3 rows up to ceil(m/2). F_1 row r therefore waits for P_3 row
ceil(r/4), which is complete with input row 8 ceil(r/4) + 7. That is input
row 2r+13 in the worst case (r = 4j-3).

We spread the fill evenly instead of running it in a burst after each P_3 row.
F_1 row r is computed during input row 2r+14, and F_2 row m during input row
4m+12, ahead of F_1 row 2m-1 in the same row time. The fill never handles more
than one F_1 row and one F_2 row in a row time.

Output row y reads F_1 rows y >> 1 and, for odd y, (y >> 1) + 1. The first
output row that needs F_1 row r is y = 2r-1. Output row y is composited
during input row y + LAG, so with LAG = 17 that read falls in input row
2r+16, one full row after the fill finished row r. The coarser levels have
more room: F_2 row m is first read during row 4m+14 and F_3 row n during row
8n+10.

LAG = 17 rows.

After row H-1 the stripe drains for 18 rows (rows H to H+17) of 160 slots at
the normal cadence, all with zero coverage. The last output row, H-1, is
composited during row H+16, and its last pixel leaves in row H+17.

Latency
-------

Slot (c, r) of a stripe is the edge ``slot_edge(c, r) = start + 160 r + c``,
where ``start`` is the edge that accepted the stripe's first beat. If the beat
of core pixel (x, y), at stripe column c = x+16, is accepted at edge n, the
output pixel is transferred at edge n + 2746, the edge at which the sink
samples ``m_axis_tvalid`` high.

2746 = 17 x 160 + 26

The 26 cycles are the copy of the beat and its slot behind the edge
registers, the 11 slots by which the pixel's window registers follow its own
column in row y+17, the 13 register stages of compositing, and the edge at
which the sink takes the beat from ``m_axis_tdata``. One pixel goes through
these registers:

===========  ===============================================================
Edge         Register
===========  ===============================================================
n            stream edge registers, slot (c, y) decoded behind them
n+1          beat copy and timeline registers ahead of the fan-out
n+2          pixel copy with coverage masking
n+7          P_0 at the pyramid input
n+2729       delay SRAM address register (wrapper input), slot (c+8, y+17)
n+2730       macro samples the request
n+2731       SRAM capture register
n+2732       window registers, slot (c+11, y+17)
n+2733       first of the 12 stages in ``dof_composite``
n+2745       ``m_axis_tdata``
n+2746       transfer sampled by the sink
===========  ===============================================================

Weighting and level selection have four register stages each. The output of
stripe pixel (x, y) is at edge ``start + 160 y + x + 2762``, so each output
row is 128 consecutive beats followed by 32 idle cycles.

Frame time
----------

The first beat of the next stripe can be accepted at the first edge after the
last drain slot, so with the source always valid the first beats of two
stripes are (H + 18) x 160 cycles apart. Rows are 160 cycles apart, and a
stripe costs 18 x 160 = 2,880 cycles on top of its rows.

For a 3840x2160 frame:

30 x (2160 x 160 + 2880) = 30 x 348,480 = 10,454,400 cycles

This is 145,600 cycles (1.4%) inside the limit of 10.6 million.

Pyramid depth
-------------

This memory plan supports LEVELS = 4 only. The apron (16), the 160-slot row,
the column ranges of every level and the row rings in the memories are all
fixed by it.

LEVELS = 5 would need a 32-pixel apron and a 192-slot row. LAG grows to 33,
because F_1 row r would wait for P_4 row ceil(r/8). The delay ring would need
more than the 32 rows that four 256-word banks hold, and the frame time would
be 30 x (2160 + 34) x 192 = 12.6 million cycles, over the limit.

LEVELS = 3 would fit in time and memory, with an 8-pixel apron, a 144-slot row
and LAG = 9, but every word layout and slot table below would change. We do
not carry that second schedule, so 3 is not supported either.


Arithmetic
==========

The model fixes every result bit. Shifts are arithmetic, so a right shift of
a negative value rounds toward minus infinity. Each unit's widths are given
below.

Input weighting
---------------

The input beat holds R[9:0], G[19:10], B[29:20], coverage C[39:30] and inverse
depth D[51:40]. Bits 63:52 are ignored. A slot without an accepted beat, a
drain row and an abandoned slot have all fields 0. The weight curve W[0..15]
is 8 bits an entry.

=================================================================  ========  ==========
Step                                                               Range     Width
=================================================================  ========  ==========
i = D[11:8], t = D[7:0]                                            0..15     4, 8
w = W[15] if i = 15, else W[i] + (((W[i+1] - W[i]) x t) >> 8)      0..255    8
w1 = w + (w >> 7)                                                  0..256    9
c1 = C + (C >> 9)                                                  0..1024   11
alpha = (c1 x w1) >> 8                                             0..1024   11
pr = (R x alpha) >> 8, likewise pg and pb                          0..4092   12
=================================================================  ========  ==========

A P_0 pixel is {pr, pg, pb, alpha}, 47 bits. In every 47-bit field, r is in
[11:0], g in [23:12], b in [35:24] and alpha in [46:36]. Entry i of the curve
sits at inverse depth 256 i, the curve is linear between entries and flat
above entry 15.

Level selection
---------------

Focus is 12 bits and gain is unsigned Q4.8 (0x100 is 1.0).

=================================================  ========  =====
Step                                               Range     Width
=================================================  ========  =====
diff = abs(D - focus)                              0..4095   12
coc = (diff x gain) >> 8                           0..65504  16
v = coc + 1                                        1..65505  17
e = floor(log2 v)                                  0..15     4
frac = ((v << 6) >> e) & 63                        0..63     6
=================================================  ========  =====

If e >= LEVELS-1 = 3, the result saturates at level 3 and fraction 0.
Otherwise the level is e. So CoC = 2 (v = 3) gives level 1 with fraction 32,
and every CoC of 7 or more gives (3, 0). Below saturation v is at most 7, so
the fraction is always 0, 16, 32 or 48 and the level at most 3. Level bits 1:0
and fraction bits 5:4 therefore carry all of the result. They travel with the
pixel through the delay memory, and the RTL holds no register for the other
five bits, which are always zero.

Pyramid
-------

Each of the four channels is filtered on its own. Level 0 is P_0 on the stripe
grid, columns 0 to 159 and rows 0 to H+17, with columns -1 and 160 and rows
below 0 or from H on taken as 0. Level k+1 comes from level k (widths 160, 80,
40 and 20):

| h[j][y] = L[2j-1][y] + 2 L[2j][y] + L[2j+1][y]
| L'[j][i] = (h[j][2i-1] + 2 h[j][2i] + h[j][2i+1]) >> 4

Out-of-range columns and row -1 are 0. The result is truncated, so P_k keeps
the widths 12, 12, 12 and 11. A level-k pixel u sits at stripe column
u x 2^k. The vertical filter keeps the partial sum h[2i-1] + 2 h[2i] per
column in the filter-row memory, at most 3 x 16,380 = 49,140, so 16 bits a
channel.

Fill
----

F_3 = P_3. Then for k = 2 and then k = 1, with F = F_(k+1):

| up[x][y] = (F[x>>1][y>>1] + F[(x+1)>>1][y>>1] + F[x>>1][(y+1)>>1] + F[(x+1)>>1][(y+1)>>1]) >> 2
| F_k[x][y] = P_k[x][y] + (((1024 - alpha_k[x][y]) x up[x][y]) >> 10)

This applies to all four channels, alpha included, where alpha_k is the alpha
of P_k. The three colors then saturate at 4095, F_k = min(F_k, 4095), because
truncation residues of two levels can carry a color to 4098 under nearly full
coverage. Alpha needs no limit, since the fill adds at most 1024 - alpha_k to
alpha_k.

The bound follows from the truncation rules. We write a color channel as
c = 4 alpha + d and call D = 1024 - alpha the deficit. With R at most 1023,
P_0 has d at most -ceil(alpha/256). The filter gives
d' = floor((4 rho + sum of w d) / 16), where rho (0 to 15) is the remainder
that the truncation of the alpha sum drops, so a pixel gains up to 3 at each
level when its alpha remainder is large. The fill gives
F = 4096 - 4D + d + floor(D x up / 1024), which is 4095 + d when up is 4092
and D is at most 256. If every pixel could choose its children freely
(neighbours share none), a level-2 pixel could have d = 2 for D from 2 to 17
and d = 3 for D from 18 to 129. Its own color enters every level-3 pixel that it
up-samples with a weight of at least 1/16, so up is at most
(15 x 4092 + c_2) / 16. Together these bound F_2 at 4098.

The bound is reached with full color, weight 255 and alpha 1024 everywhere
except at seven pixels around level-2 pixel (i, j), given as stripe row and
column:

================  =====
Pixel             Alpha
================  =====
(4i, 4j)          768
(4i-1, 4j-1)      1023
(4i-2, 4j+2)      1023
(4i, 4j+2)        1023
(4i+2, 4j-2)      1023
(4i+2, 4j)        1023
(4i+2, 4j+2)      1019
================  =====

F_2 (i, j) would then be 4098 and F_1 (2i, 2j) 4096. ``test_fill_bound`` in
the model's self-tests derives the bound, builds the pattern and checks that
the width check rejects it without the saturation. The worst case is at nearly
full coverage and not at alpha_k = 0, because a hole also pulls down the
coarser pixels that fill it. With F_k held at 4095, S_k, S_0 and the blend
stay within 12 bits too, because S_k is a weighted mean of F_k, S_0 is at most
4094 unless alpha_0 is 0 (then it equals S_1), and the blend lies between its
two inputs. Before the saturation, the testbench found 62 of 2,048 outputs
wrong on this pattern (red and green wrapped to between 1 and 1009 where 1023
was due). The bench case ``fill_limit`` places the pattern at level-2 row 2,
columns 10 and 22 of a 16-row stripe. Its outputs at those pixels clamp at
1023, so it catches a wrap but not an error of one LSB in the saturation.

Only the columns that core pixels reach are filled, two a word:

=====  ==========  ==========  =====
Level  Columns     Words       Count
=====  ==========  ==========  =====
1      8 to 73     4 to 36     33
2      4 to 37     2 to 18     17
3      2 to 19     1 to 9      9
=====  ==========  ==========  =====

For level 3 this is the part of P_3 that is kept. At the top of a stripe the
fill skips rows below 0 and uses zero words for their taps.

Compositing
-----------

For the core pixel at stripe column c (16 to 143) and row y, and for k = 1 to
3, with K = 2^k:

| u = c >> k, p = c & (K-1), v = y >> k, q = y & (K-1)
| a0 = F_k[u][v] (K-p) + F_k[u+1][v] p
| a1 = F_k[u][v+1] (K-p) + F_k[u+1][v+1] p
| S_k = (a0 (K-q) + a1 q) >> 2k

A tap whose weight is 0 is never read, and the RTL feeds 0 in its place. Level
0 is filled from the pixel's own P_0:

| S_0 = P_0 + (((1024 - alpha_0) x S_1) >> 10)

With A = S_level and B = S_min(level+1, 3), each channel is blended as
S = A + ((frac x (B - A)) >> 6). At level 3 both inputs are S_3.

Division
--------

If S.alpha is 0, the output color is 0 (black). Otherwise, with alpha in 1 to
1024:

===========================================  ===========  =====
Step                                         Range        Width
===========================================  ===========  =====
e = floor(log2 alpha)                        0..10        4
m = alpha << (10-e), Q1.10                   1024..2047   11
idx = (m >> 5) & 31                          0..31        5
r0 = SEED[idx]                               516..1008    10
t = (m x r0) >> 10                           Q1.10        11
two = 2048 - t                               Q1.10        11
r1 = (r0 x two) >> 6, Q1.14                  up to 16380  14
prod = S.ch x r1                             < 2^26       26
out = (prod + 2^(e+5)) >> (e+6)              0..1023      10
===========================================  ===========  =====

The last step rounds half up, and out is clamped to 1023. Color was
premultiplied by alpha/256 and alpha = m x 2^(e-10), so the scale back is
2^-(e+6) with r1 in Q1.14. One Newton-Raphson step from the seed brings the
result within 1 LSB of round(256 S.ch / alpha).

The seed is the reciprocal of the middle of each of 32 mantissa intervals,
rounded half up:

SEED[i] = ((2^21 // (1040 + 32 i)) + 1) >> 1

=====  ====  ====  ====  ====  ====  ====  ====  ====
i      +0    +1    +2    +3    +4    +5    +6    +7
=====  ====  ====  ====  ====  ====  ====  ====  ====
0      1008  978   950   923   898   874   851   830
8      809   790   771   753   736   720   705   690
16     676   662   649   636   624   612   601   590
24     580   570   560   551   542   533   524   516
=====  ====  ====  ====  ====  ====  ====  ====  ====

The output beat is {2'b00, B, G, R}.


Memories
========

All eight memories are single-port fakeram macros behind the wrappers
``dof_sram_256x256`` (fakeram7_256x256) and ``dof_sram_256x128``
(fakeram_256x128). Every macro input is driven straight from a register in the
wrapper, and the read data is captured in a register next to the macro. A
request registered at edge e is sampled by the macro at e+1 and its data is in
the capture register after e+2. The 218 ps access, with the 10% derate of a
typical-only view, never shares a cycle with logic.

The kit model drives X on the read data in a cycle without a read, and the
memories start random in gate simulation. No logic uses read data outside its
capture cycle or reads a slot that the current stripe has not written. The
first vertical-filter update of each level in a stripe writes without reading.

==================  ================  ======================================  ==========
Instance            Macro             Content                                 Words used
==================  ================  ======================================  ==========
u_delay_bank0..3    fakeram7_256x256  core pixels, 32 words a row, 32 rows    1,024
u_filter_rows       fakeram_256x128   partial sums of levels 1, 2 and 3       70
u_coarse1           fakeram_256x128   P_1 rows waiting for fill, 7 x 33       231
u_coarse2           fakeram_256x128   P_2, F_2 and F_3 rings, 3 rows each     129
u_coarse3           fakeram_256x128   F_1 rows for compositing, 4 x 33        132
==================  ================  ======================================  ==========

``u_coarse1`` is the tightest. P_1 row r is read by the fill during input row
2r+14, and P_1 row r+7 is written during row 2r+15 into the same place, so
seven rows are enough. The filter-row memory holds 40 words for level 1, 20
for level 2 and 10 for level 3.

Word layouts
------------

A delay word holds four core pixels in 64-bit fields, core column 4w+k in
field k (bits 64k+63 to 64k). A coarse word holds two pixels, and a
filter-row word two columns of partial sums. Bits are counted from the start
of the field or word:

==========  =======  ==============================================
Word        Bits     Content
==========  =======  ==============================================
delay       46:0     P_0 of the pixel
delay       48:47    level bits 1:0
delay       49       level bit 2, always 0
delay       53:50    fraction bits 3:0, always 0
delay       55:54    fraction bits 5:4
delay       63:56    unused, written 0
coarse      46:0     pixel of the even column 2w
coarse      93:47    pixel of the odd column 2w+1
coarse      127:94   unused, written 0
filter row  63:0     even column, r, g, b and alpha in 16 bits each
filter row  127:64   odd column, same order
==========  =======  ==============================================

The delay rows describe one 64-bit field. The channels of a partial sum are
at 15:0, 31:16, 47:32 and 63:48 of its half. The SRAM wrappers have no write
register for a bit that is always zero (DATA_BITS), drive it as 0 and return
0 for it on a read.

Slot tables
-----------

Each memory runs a fixed pattern of read and write slots, checked in the
schedule model (model/schedule.py) before the RTL takes it, so port conflicts
are excluded by construction. The RTL asserts that no slot is read before this
stripe has written it, and that none is overwritten before its last read.

Times are slots t of input row T, counted when the request registers toward
the wrapper hold the access. Read data is taken from the wrapper three cycles
later. Rows are 160 cycles, so a pattern that repeats every 16 cycles keeps
its phase across rows, and work that runs past t = 159 goes on in the next row
in the same phase slots. Work that falls after the last drain row is dropped,
and none of it feeds an output row.

``u_filter_rows`` repeats every 16 slots. Level 1 runs in every row, level 2
in odd rows and level 3 in rows 3 mod 4:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Phase  0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
Use    \-   W2   R1   W1   R2   \-   R1   W1   R3   W2   R1   W1   R2   W3   R1   W1
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

=====  =====================  ===========  ============  =========
Level  Words                  Read at      Write at      Address
=====  =====================  ===========  ============  =========
1      w = 0..39 of row r     160r+4w+6    160r+4w+11    w
2      w = 0..19, P_1 row i   8w+12        8w+17         40+w
3      w = 0..9, P_2 row m    16w+24       16w+29        60+w
=====  =====================  ===========  ============  =========

Level 2 counts from the start of input row 2i+1 and level 3 from the start of
input row 4m+3. The first update of each level in a stripe writes without
reading.

``u_coarse1`` is a ring of 7 P_1 rows of 33 words, word w of row i at address
(i mod 7) x 33 + w - 4. P_1 row i, word w (4 to 36), is written in input row
2i+1 at t = 4w+13. For F_1 row r the fill reads P_1 row r in input row 2r+14,
word 2j-1 at t = 8j+27 (j = 3 to 18) and word 2j at t = 8j+28 (j = 2 to 18).

``u_coarse2`` holds a P_2 ring (addresses 0 to 50), an F_2 ring (51 to 101)
and an F_3 ring (102 to 128), each of 3 rows. It repeats every 16 slots:

=====  ===  ====  ====  ====  =======  ===  ===  ===
Phase  0    1     2     3     4        5    6    7
Use    L2v  L2v1  F3Ra  F3Rb  P2R/P3W  F2R  P2W  F2W
=====  ===  ====  ====  ====  =======  ===  ===  ===

=====  ===  ====  ====  ====  =======  ===  ===  ===
Phase  8    9     10    11    12       13   14   15
Use    L2v  L2v1  L3v   L3v1  P2R/P3W  F2R  P2W  F2W
=====  ===  ====  ====  ====  =======  ===  ===  ===

==============================================  ====================================================
Access                                          Slot
==============================================  ====================================================
compositor F_2 word w (2..18), row y>>2         8w, in input row y+17
compositor F_2 word w, row (y>>2)+1             8w+1, only if y & 3 is not 0
compositor F_3 word w (1..9), row y>>3          16w-6
compositor F_3 word w, row (y>>3)+1             16w-5, only if y & 7 is not 0
P_2 row m, word w (2..18), written              8w+22 in input row 4m+3
P_3 row n, word w (1..9), written               16w+36 in input row 8n+7
fill of F_2 row m                               input row 4m+12
F_3 word i (1..9), rows m>>1 and (m+1)>>1       16i+2 and 16i+3 (the second only for odd m)
P_2 row m, word j (2..18), read                 8j+20
F_2 row m, word j, written                      8j+31
F_2 word j (2..18) for F_1 row r                8j+21, row r>>1 (r even) or (r-1)>>1 (r odd)
==============================================  ====================================================

Fill work for one word pair starts at t = 8j+16. For an odd r, F_2 row
(r+1)>>1 comes straight from the F_2 result register in the same row time.

``u_coarse3`` is a ring of 4 F_1 rows of 33 words, word w of row r at address
(r mod 4) x 33 + w - 4. It repeats every 4 slots (F1W, F1W, L1v, L1v1). F_1
row r is written in input row 2r+14, word 2j-1 at t = 8j+36 (j = 3 to 18) and
word 2j at t = 8j+37 (j = 2 to 18). The compositor reads F_1 word w (4 to 36)
at 4w+2 (row y>>1) and at 4w+3 (row (y>>1)+1, only for odd y).

The delay banks hold a ring of 32 rows, eight rows a bank. Word w (0 to 31)
of row y sits in bank (y mod 32) >> 3 at address (y mod 8) x 32 + w. Each row
time writes 32 words and reads 128, one read for every pixel that a word
holds, so every pixel's compositing starts at its own read. ``dof_delay``
decodes its requests straight into the wrapper, so for the delay banks t is
the slot in which the wrapper's input registers hold the access. The window
registers load the read data two cycles later and hold it from slot x+27. The
pattern repeats every 4 slots, and a write shares its slot with a read of
another bank:

=====  ===  ===  ========  ===
Phase  0    1    2         3
Use    R    R    R and W   R
=====  ===  ===  ========  ===

==============================================  ============================  ===============
Access                                          Slot                          Bank
==============================================  ============================  ===============
row y, word w (0..31), written                  4w+26 in input row y          (y mod 32) >> 3
row y, pixel x (0..127), read from word x >> 2  x+24 (c+8) in input row y+17  (y mod 32) >> 3
==============================================  ============================  ===============

Input row T writes the bank of row T and reads the bank of row T-17:

==========  ===  ====  ===  ====  ===  =====  ===  =====
T mod 32    0    1-7   8    9-15  16   17-23  24   25-31
Write bank  0    0     1    1     2    2      3    3
Read bank   1    2     2    3     3    0      0    1
==========  ===  ====  ===  ====  ===  =====  ===  =====

A word is read for the last time 17 rows after its write and overwritten 32
rows after it, so the ring has 15 rows of margin.

The schedule model (``python3 model/schedule.py``) checks stripes of 1 to
2,160 rows, and ``test_slot_schedule`` in the model's self-tests repeats the
check for ten heights up to 2,160. It finds no port conflict, and every read
finds the row it expects. ``test_delay_table_faults`` shows that the check
fails on broken delay tables (a read moved onto a write of its bank, a ring of
16 rows, and reads in the row of their write). The worst row time, counted
over 160 consecutive cycles, uses the ports as follows:

==================  ==============  ==========
Memory              Worst row time  Words used
==================  ==============  ==========
u_delay_bank0..3    160 of 640      1,024
u_filter_rows       135 of 160      70
u_coarse1           37 of 160       231
u_coarse2           120 of 160      129
u_coarse3           93 of 160       132
==================  ==============  ==========

Our first estimates added up every kind of work that a row can carry (140,
66, about 120 and 99 accesses). The timed figures are lower, because P_1
writes and F_1 fill work fall in different row times, and work that runs past
t = 159 spreads over two row times.


Compositing stages
==================

Compositing is counted for each pixel, from the register that presents the
address of the last row-buffer word that it needs (its own delay word, or the
newest coarse column of its windows) to ``m_axis_tdata``. The limit is 20
cycles and we use 16. Older coarse columns are held in the window registers
and are not counted.

For pixel (x, y) the last word is its own delay word, whose address register
is loaded at n+2728, and cycle k ends at edge n+2728+k. The newest coarse
words of its windows are read a few slots earlier (see the slot tables).

======  ====================================================  =========
Cycle   Step                                                  Edge
======  ====================================================  =========
1-2     SRAM access, capture register at the macro            n+2730
3       window registers for levels 1 to 3, pixel from word   n+2731
4-5     bilinear S_1, S_2, S_3 with fixed phase weights       n+2733
6-7     S_0 = P_0 + (1 - alpha_0) x S_1                       n+2735
8       level mux from cloned registers, and B - A            n+2736
9       blend A + frac x (B - A) / 64                         n+2737
10      leading-one normalization of alpha, seed lookup       n+2738
11      m x r0, as two partial products                       n+2739
12      two = 2048 - t                                        n+2740
13      r1 = r0 x two, Q1.14                                  n+2741
14-15   color x r1                                            n+2743
16      denormalize, round half up, clamp, ``m_axis_tdata``   n+2744
======  ====================================================  =========

Cycles 4 to 15 are the 12 stages of ``dof_composite``. Its last stage feeds
the rounding logic straight into the output register in ``dof_stream_out``.

Every arithmetic stage must use at least 55% of the period at SS (489 ps), so
stages are merged rather than padded. The level mux alone is about 310 to
410 ps, so it shares its stage with the subtraction. Stages with no logic are
exempt by name, because they exist only to move data: the SRAM wrapper input
and capture registers, the window registers, and the stream edge and copy
registers. The level and fraction registers are cloned by the flow from placed
timing until no datapath register drives more than 24 sinks.

Three pyramid step registers are not cloned: bit 1 of ``l0_mode`` and
``coarse_mode`` and bit 0 of ``fill_pair``. Each is a two-bit code with one
value that never occurs. The netlist-to-RTL check gives their copies no
partner, and every register that reads a copy then fails, so their loads are
buffered by the electrical repair instead.


Ports and budgets
=================

===============  =================================  ======  ======  ======================
Interface        Signals                            Edge    Clock   Budget
===============  =================================  ======  ======  ======================
input stream     ``s_axis_*``                       west    core    578 ps in, 578 ps out
output stream    ``m_axis_*``                       east    core    400 ps out
register bus     ``s_axil_*``                       south   ctrl    800 ps each way
clocks, resets   clocks and resets                  south   \-      10% of the period
scan             ``scan_en``, ``scan_in``,          south   both    2.0 ns, shift mode
                 ``scan_out``
===============  =================================  ======  ======  ======================

``core_rst_n`` sits at the west end of the south edge, next to the input
stream. Every port is driven by BUFx4_ASAP7_75t_R and every output loads 4 fF.

The input stream leaves little for the wire. Counted at SS from the mean clock
arrival at the port registers:

=======================================  ===========  ===========
Item                                     Input        TREADY
=======================================  ===========  ===========
period                                   888.9        888.9
external delay                           -578.0       -578.0
setup uncertainty                        -27.0        -27.0
port-register offset allowed             -30.0        -30.0
driving cell at the port                 about -45    \-
input buffer                             about -45    \-
flop setup (scan flop)                   about -40    \-
clock to QN and AND with ``core_rst_n``  \-           about -140
output buffer into 4 fF                  \-           about -45
left for the wire, with 5% derate        about 120    about 65
=======================================  ===========  ===========

The figures are in ps. The edge registers therefore have no logic ahead of
them, and they and the TREADY register are placed by script within about
50 um of their pins. TREADY's next value depends on the incoming TVALID, TUSER
and TLAST, so its register sits with the edge registers. We keep the logic
between those pins and the TREADY register to a final selection: four
candidate values are worked out a cycle ahead from the framing state after the
beat in the edge registers, and the incoming beat only picks one of them.
Every other framing register runs one beat behind the pins, from the edge
registers. The frame-start shadow copy is therefore taken one edge after the
TUSER beat is accepted, from a copy of the configuration that is one cycle old,
so it still holds the values from before the accepting edge. The edge
registers are copied once more before they fan out to weighting, level
selection and the delay path.


Clocks, resets and modes
========================

============  ===========  ============================================  ==============================
Clock         Period       Source                                        Domain
============  ===========  ============================================  ==============================
``core_clk``  888.889 ps   chip clock controller                         datapath, memories, streams
``ctrl_clk``  1777.778 ps  same controller, divided by 2, edge-aligned   AXI4-Lite, configuration
============  ===========  ============================================  ==============================

The two clocks are synchronous, so every crossing is a timed single-cycle path
of 888.9 ps at worst, and there are no synchronizers. The ctrl tree is
balanced to the core tree's insertion delay. The core domain takes a shadow
copy of the configuration on the first beat of each frame. Status goes back as
levels and sticky bits, because a one-cycle core pulse can fall between two
ctrl edges.

Resets are synchronous and active low, ``core_rst_n`` and ``ctrl_rst_n``, each
in step with its clock at 10% of its period. Only control state has a reset,
and datapath registers are qualified by valid bits. ``s_axis_tready`` is its
register ANDed with ``core_rst_n``, and AWREADY, WREADY and ARREADY are ANDed
with ``ctrl_rst_n``, so no handshake completes at an edge where a reset is
sampled low.

Sign-off has two modes:

=========  ==========================================================================
Mode       Setup
=========  ==========================================================================
func       ``scan_en`` held at 0 by case analysis, clocks as above
shift      both clocks at 5 ns from the tester, ``scan_en`` free with its own delay
=========  ==========================================================================

In shift mode both shift and slow capture are timed. Scan is full scan over 16
chains of SDFH flops, which have only QN. The ctrl flops share a chain with
core flops behind a lockup latch (DLLx1). The chains are stitched by location
in placement, and once the trees are built each chain is reordered so that it
visits the flops of one leaf buffer together. It keeps its flops, its ends and
its latch. Hops between leaves, the only scan paths with clock skew, fell
from about 4,800 to about 990 this way.

In functional mode ``scan_in`` and ``scan_out`` are static chip pins and get
half a core period each way. The SDFH cells' SI setup and hold checks carry no
condition on SE that the timer honours, so the paths from ``scan_in`` to the
first SI of each chain are timed in func mode too, and the budget must be one
that the block meets. The flow leaves ``scan_en`` free, arriving with the mean
clock edge, so that repair fixes hold on every SI and SE pin in both modes.

Clock gating
------------

Clock gates are ``dof_clock_gate`` wrappers around ICGx1_ASAP7_75t_R with
``scan_en`` on SE. They gate each unit to its slots and the whole datapath
between stripes and frames. A gate's enable is forced on while its domain is
in reset, because a synchronous reset needs a clock edge to reach the gated
flops. The stream edge and copy registers are never gated, because a TUSER
beat can come in any cycle between frames.

Clock trees
-----------

Each clock gets one tree from its port. Before the tree is built, each clock
gate is moved to the centre of the registers that it clocks, so its branch
starts where its registers are. The SRAM clock pins are taken off the tree
builder, which would give them a macro tree of their own, and each SRAM is
hung afterwards on a buffer of its own fed from one level above the nearest
ungated leaf buffer, so that it is not clocked after the registers that drive
its inputs. The ctrl tree is then delayed at its root until its mean arrival
at SS meets the core tree's. Trunk nets (those that drive only buffers and
gates) are routed at double spacing. After the tree the scan chains are
reordered by leaf (see Scan), and setup and hold are repaired at SS and FF.

The own check of the trees holds the mean arrivals of the two trees within
30 ps of each other at SS, because every core and ctrl crossing is a
single-cycle path. It holds every register within 5% of its clock's period of
its tree's mean (44.4 ps for core_clk), which is the bar that sign-off sets
for the registers on port paths. A limit of 30 ps on the whole spread of a
12,000-register tree, as the check first had, would ask for more than
sign-off asks of the port registers, and the paths inside the block are
signed off with their real arrivals in any case, so a wider spread costs hold
buffers and setup margin but does not make timing unsafe.

Before routing the clock wires are estimated with the M5 resistance and
0.120 fF/um. That capacitance brings the estimated arrivals of the full-2 tree
within 2 ps of those on its extracted parasitics, at SS, for both trees. With
the M5 figure of 0.172 fF/um the core tree came out 46 ps late and the ctrl
tree, which is mostly cells, 8 ps, so the ctrl chain and the tree builder's
delay chains were sized against a core tree that routing made faster. After
the tree each chain of delay buffers loses or gains a buffer until the mean
arrival of its registers is within half a buffer of the other core
registers'.

The tree builder's own delay model misses the long wires into the north-east
corner, where the delay banks' write registers sit beside the last SRAM. In
full-4 those registers came out 48.5 ps after the core mean on the estimate
and 60.0 ps after it once extracted, against the 44.4 ps of the check. So the
tree stage then looks for the latest register, finds the highest buffer above
it whose registers are all later than the mean, and feeds that buffer from
the net one level up, which takes one buffer out of their path. A move is
kept only if the register farthest from the mean, early or late, comes
closer, and the stage stops once every register is within 25 ps on the
estimate. The step is reported in 4_cts_subtrees.txt.

Timing ECO
----------

The routed block goes through a timing ECO before the final database. It
reads the routed block's extracted parasitics at both corners and only then
the constraints, because the port budgets count from the register nearest
the mean clock arrival, and sign-off picks that register on extracted
arrivals. Read the other way round, the register picked on estimated arrivals
made the stream inputs' hold at FF look 11 ps better than sign-off found it.
The ECO repairs slew, setup and hold, moves only the new and resized cells,
gives their nets new global routes and then routes every signal wire again
from its guides. An incremental route of the changed nets alone stopped on an
untouched pin without an access point (DRT-1231), on full-2 and again on
full-3.

The repair keeps 10 ps of setup and hold slack and 10% of the slew limit in
hand. Every wire is laid again, so each path's parasitics change a little,
and a new net is timed without wires until it is routed. Global routes and
their detailed routes differed in hold by -2.0 ps on average with a standard
deviation of 5.5 ps (full-2), so 10 ps covers close to two deviations. The
slew margin (32 ps) is for the same change of route. The pins that sign-off
found up to 72 ps over the limit need no more, because the repair now reads
them on extracted wires. On full-3 that was not enough everywhere. The new
route of every wire moved the clock trees as well, and the worst hold at SS
(the ctrl chain head) came out 14.7 ps below the repair's figure. The hold
repair kept setup only at zero, so a hold buffer ahead of the fork of
``s_axis_tuser`` left the TREADY path 6.8 ps short after the route. The
hold repair must keep the setup margin too (see the run records).

What the new route leaves is mended without another route. The routed block
is extracted again, and cells are swapped to a faster Vt flavour, which has
the same footprint and pins, so no wire moves and the extraction stays exact.
The driver of each pin over the slew limit is swapped while that pin's slew
falls, then the cells on each path within 2 ps of failing setup, from its
start, while its slack rises. A swap is kept only if no hold check falls below
where it started or 2 ps, and the clock trees are left alone. The SLVT share
rises by a few cells, well inside its 25%.


Functional ECO (release 1.3)
----------------------------

Release 1.3 adds the FRAMES register (see the interface) as a functional ECO
on release 1.2's final database. Release 1.2's RTL, scripts, bench and cases
stay as they are, and ``make`` still builds its database. The change is a
patch in eco/frame_count (RTL, model, generator, bench, cases and the
four-state bench), which make applies to a copy of the project in
build/lohr_dof_frame_count/project. The ECO's stages then run from flow/eco.mk
into build/lohr_dof_frame_count.

The registers to patch are found on the generic netlists of both RTL
versions, before technology mapping, because mapping restructures the whole
design and no two mapped netlists can be compared cone by cone. A register
whose cones differ there in structure is patched only if sat shows that its
next state differs as a function of the same registers and ports. For
FRAMES, 36 registers differed in structure, 20 of them only in form, and the
16 that changed are the low halves of the read-data register. With the 16
count registers, that makes 32 endpoints. Their cones are copied from the
mapped netlist of the new RTL into the final database, down to registers and
ports, which keep their names. The gates of the old cones that then drive
nothing are removed.

Each new cell is placed at the mean of the existing cells it connects to and
legalized with every start cell locked. Fill comes out only in the rows beside
a new cell. A pin on an input port's net moves to the nearest net of that
port's buffer tree. The count registers join free ``core_clk`` leaves, four
at most on each leaf, because the datapath gate closes 63 cycles after a
drain and a frame start after a longer gap would be lost on a gated leaf.

Each new flop joins a scan chain between two core flops, at the place that
adds the least wire, with neither hop longer than 30 um. A long hop would
load a QN net that also drives logic. The new flops go to the chains that
pass near them, so the chains may differ by up to 16 flops, and the longest
sets the shift time. The floorplan check allows that spread on the ECO's
database and one flop on the block's.

Before routing, the patch is repaired with the unchanged nets timed on
release 1.2's extracted parasitics and the rewired nets on placement
estimates. Every start cell and net away from the patch is dont_touch,
repair keeps footprints and removes no buffer, and only the patch's cells
are legalized, so no start cell moves. The start cells on rewired nets stay
free, because the resizer cannot buffer in front of a dont_touch pin, and
footprint matching leaves them only Vt swaps.

The nets whose pins changed get new global routes. The detailed route can
run incrementally on those nets alone, and a stop on DRT-1231 (a pin without
an access point) then puts that pin's net on a list whose wires are taken out
before the next try. The router finds access points only for the pins of
the nets it routes, so an untouched net that a later pass rips up has none.
On the FRAMES patch that stopped the third pass after 50 minutes, and every
pass covers the whole die, so the ECO routes every signal wire again from
its guides, as the timing ECO does (runs/eco_frame_count.rst). The routed
ECO is extracted, and the Vt-swap step of the timing ECO mends setup, slew
and hold without moving a wire. Every path is signed off at both corners,
not only the new ones, because release 1.2's margins are small.

The base has no spare cells, so this is an all-layer change with the base
placement frozen. A metal-only version would need spare gates and flops
placed in the base (enough inverters, NAND2, NOR2, AO and OA cells and flops
for about 200 cells near the register bus and the input framing), tied off
and dont_touch, so that the patch only rewires them on the upper metals.

Floorplan
=========

Utilization is counted as OpenROAD's floorplan counts it: standard cells (as
the floorplan holds them, scan flops included, before repair buffers, taps
and the clock tree) plus macros, over the core. The macros take 16,790 um2
(four of 33.25 x 84 um and four of 16.72 x 84 um). With about 7,500 um2 of
cells at 53%, the core is

(7,500 + 16,790) / 0.53 = 45,830 um2, or 270.8 x 169.2 um at 1.6:1.

Counting cells over the core less the macros would give about 222 x 139 um,
which cannot hold an 84 um macro row with its pin channels.

The eight macros stand in one row flush with the north core edge, in data-flow
order from west to east. Their pins are on the west edge on M4. Eight channels
of 9 um would make the row 271.9 um, wider than the core, so the macros are
mirrored in pairs. The first of each pair is MY, with its pins on the east
edge, and it faces the second (R0) across one shared channel:

====  =================  =================  ============
Pair  MY                 R0                 Width (um)
====  =================  =================  ============
1     u_filter_rows      u_coarse1          33.44
2     u_coarse2          u_coarse3          33.44
3     u_delay_bank0      u_delay_bank1      66.50
4     u_delay_bank2      u_delay_bank3      66.50
====  =================  =================  ============

The macros add up to 199.88 um, and four channels of 12 to 14 um make the row
248 to 256 um. The outline must leave the row and 5 um at each end, so the
core is at least 258 to 266 um wide. At 53% and 1.6:1 that needs at least
about 5,300 um2 of cells with 12 um channels and about 6,650 um2 with 14 um
channels. Each channel holds the pair's capture and driver registers and about
five hold buffers an input, under a soft placement blockage that keeps other
logic out.

The logic band below the row is about 85 um tall. Input and weighting sit at
its west end, the pyramid units in the middle under the coarse memories, and
the compositor at the east end under the delay banks, beside the output pins.
The outline follows the first synthesized area and is fixed at RTL freeze.
The floorplan check holds the row width, orientation and channels against the
outline.

The outline was fixed at RTL freeze from the frozen netlist (run full-1,
see the run records):

===============================  ====================================
Figure                           Value
===============================  ====================================
standard-cell area at floorplan  9,469 um2 (62,476 cells at synthesis)
core width x height              281.556 x 176.04 um (49,565 um2)
die width x height               285.876 x 180.36 um (51,561 um2)
utilization at floorplan         52.98%
macro row                        251.72 um, 14.90 um from each core edge
channels                         four of 12.96 um
===============================  ====================================

The figures were derived once, from the frozen netlist: 9,469 um2 of cells
and 16,790 um2 of macros at 53% need 49,545 um2 of core, which at 1.6:1,
rounded up to whole sites (0.054 um) and rows (0.27 um), is 281.556 x 176.04 um.
The die adds the 2.16 um margin on each side. Since freeze the floorplan script
sets this core and die directly (FROZEN_CORE and CORE_MARGIN in the flow
settings), so a later netlist change cannot move the outline, and the
floorplan check fails if the core or the die moves off these figures.

Size by unit
------------

The block was planned on an estimate of 50,000 cells and about 7,500 um2 of
standard cells. The frozen RTL (commit 042f42a) synthesizes flat to 65,267
cells and 9,022.2 um2 with flow/synth.tcl, as in run full-2. That is 31% more
cells and 20% more area than the estimate. Cells are counted as Yosys counts
them, with the eight SRAMs and the tie cells. The first synthesis of the
integrated RTL (commit ce47479), with the synthesis script of that time, gave
61,483 cells and 8,421.8 um2.

The split by unit comes from flow/unit_area.tcl (``make unit-area``, which
writes unit_area.txt into the build's reports). It runs the passes of
flow/synth.tcl on the same RTL and library but keeps every module, so each
instance gets its own count. Both columns below were made with this script. The
first column is the RTL of commit ce47479 as it stands in commit fb2fc3d, where
two declarations in dof_pyramid.sv are moved ahead of their first use so that
the current read_slang accepts the file. The logic of the two commits is the
same. A row that names several instances gives their sum.

=============================  ===========  =========  ============  ==========
Unit                           First cells  First um2  Frozen cells  Frozen um2
=============================  ===========  =========  ============  ==========
u_stream_in                    685          101.0      941           138.9
u_weight                       3,056        377.2      3,056         377.2
u_level_select                 850          111.3      850           111.3
u_sequencer                    1,165        161.3      1,320         208.1
u_pyramid, own logic           3,689        464.5      3,712         463.7
u_pyramid.u_down_l0            3,379        431.5      3,379         431.5
u_pyramid.u_down_coarse        4,522        595.6      4,522         595.6
u_pyramid.u_fill               11,799       1,599.3    11,804        1,598.8
u_pyramid.u_taps1              2,547        348.4      2,547         348.4
u_pyramid.u_taps2              2,564        355.8      2,564         355.8
u_pyramid.u_taps3              2,779        369.9      2,779         369.9
u_delay                        2,412        266.8      2,414         266.8
u_delay_bank0..3               6,236        895.8      6,248         912.3
u_filter_rows, u_coarse1..3    3,164        455.4      2,148         359.5
u_composite, own logic         11,072       1,475.2    11,072        1,475.2
u_composite.u_sample1          2,042        261.5      2,087         265.0
u_composite.u_sample2          3,201        393.5      3,201         393.5
u_composite.u_sample3          4,476        544.2      4,476         544.2
u_regs                         1,409        184.9      1,409         184.9
u_stream_out                   75           12.1       75            12.1
u_datapath_gate, tie cell      2            0.3        2             0.3
total, hierarchical            71,124       9,405.5    70,606        9,413.1
total, flat (flow/synth.tcl)   65,501       9,008.8    65,267        9,022.2
estimate                       50,000       7,500      50,000        7,500
=============================  ===========  =========  ============  ==========

The hierarchical run gives 5,339 cells (8%) and 391.0 um2 more than the flat
one on the frozen RTL, because nothing is optimized across a module boundary.
It keeps 280 more flops, 230 of them capture bits of read data that no unit
uses (bits 127:94 of a coarse word and 63:56 of each delay field). It also has
3,835 more inverters. The flops have only QN, and the flat run folds that
inversion into the logic that reads a register, which it cannot do when the
reader is in another module. The unit figures are therefore a little high, and
the flat total is the one that the floorplan takes.

Units whose RTL did not change between the two commits differ by up to 45 cells
(u_sample1), which is the scatter of the mapping. The RTL changes are in three
places:

* The input stream grew by 256 cells, because the framing logic now runs one
  beat behind the edge registers and TREADY is picked from candidates worked
  out a cycle ahead.
* The sequencer grew by 155 cells, 152 of them flops of the one-cycle-old copy
  of the configuration that the frame-start shadow copy is taken from.
* The capture registers of the SRAM wrappers are clock-gated now, which took
  the enable gates (two a bit) off their read data and saved 1,016 cells in the
  four 256x128 wrappers. The delay banks spent the same gates on the load
  enable of their write-data registers and end 12 cells up.

With the same script, these changes take 234 cells off the flat total (65,501
to 65,267).

The estimate had no split by unit, so the table cannot be held against a budget
for each unit. It does show where the cells above 50,000 go:

* Kept flops. The netlist-to-RTL check pairs registers one for one, so
  flow/synth.tcl keeps every RTL flop, including those with a constant input
  (see the run records). On the first RTL this alone moves the flat result from
  61,483 to 65,501 cells and from 8,421.8 to 9,008.8 um2, with 1,148 more
  flops. It is the largest step between the first and the frozen synthesis. The
  11,749 flops of the frozen netlist take 3,426.0 um2, 38% of its area. Since
  commit 175c051 the RTL removes the cause instead (see Synthesis below).
* Multipliers. The compositor and the fill hold 32,640 cells, 46% of the block.
  For every pixel the compositor forms the S_0 fill products, the blend
  products, the two reciprocal products and the color products, most of them
  split into two partial products so that each fits a stage. Every fill
  operation forms eight (1024 - alpha) products. The bilinear samplers grow
  with their level (2,087, 3,201 and 4,476 cells), because the tap weights of
  level k reach 2^k.
* Registers without arithmetic. The eight SRAM wrappers (8,396 cells and
  1,271.8 um2) and the three column windows (7,890 cells and 1,074.2 um2) hold
  23% of the cells. Every wrapper bit is a flop and an inverter. The write
  data of each delay bank adds two gates a bit for its load enable, so it costs
  1,024 cells a bank with its register.
* Scan. The scan flops add no cells, but the floorplan replaces every DFFHQNx1
  (0.2916 um2) by an SDFHx1 (0.3645 um2). For the 11,749 flops of full-2 that
  is 856.5 um2, so its floorplan holds 9,878.7 um2 of standard cells against
  the 7,500 um2 from which the outline was first derived, and the utilization
  at the frozen outline is 53.81%.

Four pyramid levels stay, although the requirements accept three to five. The
three coarse memories hold exactly the rows of levels 1 to 3 (P_1 in u_coarse1,
P_2, F_2 and F_3 in u_coarse2, and F_1 in u_coarse3), and the eight SRAMs are
fixed. A fifth level would need room for the rows of level 4 and a longer delay
ring than the four delay banks hold, and the frame would run over its limit
(see Pyramid depth). Three levels would halve the widest blur radius and the
apron (16 to 8 pixels) and would need a second schedule. They would also save
only about a tenth of the block. The level-3 sampler and column window
(u_sample3 and u_taps3) are 7,255 cells and 914.2 um2, and the down-sampler and
the fill are shared between the levels. The hierarchical total would still be
about 63,350 cells, 27% over the estimate. We therefore keep four levels and
correct the size to 65,267 cells and 9,022.2 um2 at synthesis, well inside the
sign-off ceiling of 100,000 cells.


Synthesis
---------

There is one synthesis script, flow/synth.tcl, with its generic part in
flow/synth_generic.tcl. It keeps every RTL flop until mapping, keeps
don't-care values and runs no fsm pass, so that each register of the netlist
has exactly one RTL partner for the netlist-to-RTL check. Until release 1.1
this cost area, because the RTL held 502 flops that the ordinary passes would
have removed: constant bits, copies of another register's bits, and bits
that reach no output. Commit 175c051 changes those registers in the RTL, so
each holds only the bits that carry data (the list and its reasons are in the
run record Area recovery). On that RTL ``make register-list`` runs the ordinary
constant, merge and unused-logic passes one at a time until nothing changes,
and they remove no flop, so the keep settings now cost nothing and give the
check its one-for-one pairing. The target fails if a later change brings such
a flop back.

==========================  ===========  ===========
Synthesis (flat)            Release 1.1  175c051
==========================  ===========  ===========
flops                       11,749       11,043
cells                       65,349       61,394
standard-cell area (um2)    9,020.0      8,462.2
==========================  ===========  ===========


Power grid and IR drop
======================

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the
whole core, a macro grid of M5 straps over the SRAMs' M4 supply pins, and M7
and M8 top straps. The M8 straps are the block's supply pins, and the chip's
M9 grid drops onto them.

OpenROAD does not connect a cell made after ``global_connect`` to a supply
net, so every stage that makes cells (the floorplan with its scan flops,
global placement with the port buffers, placement with the clones, scan
cells and repair buffers, the clock tree, routing and the ECOs) runs it again
before it writes its database. The floorplan check fails on any power or
ground pin, of a macro or tap cell too, that is not on a supply net.

Static IR drop is at most 2.5% on each rail. The block is flat, so that is its
whole budget. The analysis feeds each rail only at the crossings of the
chip's M9 grid, at the pitch stated in the integration notes, with the block's
M8 straps. Each SRAM is taken as 2.0 mW (estimate), 16 mW for the eight, and
the logic's power comes from the activity of the sustained workload run.
Note that sign-off adds the locked 2.0 mW to the power that the SRAMs'
typical model gives at the workload, so each SRAM counts as about 5.2 mW
there (41.6 mW for the eight in full-2). That is more current than the
specification's 2.0 mW, so the reported drop is pessimistic, and it still
passes.


Open items
==========

* The schedule model checks one stripe at a time, so the last drain row of a
  stripe running into the first row of the next is not checked. The delay
  banks are not affected, because all their accesses fall between slots 24
  and 151 of a row time.
