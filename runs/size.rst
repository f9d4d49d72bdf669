Size at first synthesis
=======================

The whole top was synthesized at the slow corner with the team settings
(RVT and LVT, registers kept by name, every module kept for counting). One
copy of the RTL was used for all three runs, so the counts compare. Its
sources hash to ``164f4dbdaa4a`` (the first 12 digits of the SHA-256 of the
files of the file list, concatenated in order). LANES = 2 and 4 were set by a
parameter override in scratch runs only. Macros are not counted.

Cells by unit
-------------

==========  =========  =========  =========
Unit        LANES = 2  LANES = 3  LANES = 4
==========  =========  =========  =========
lanes          22,127     27,361     32,949
pivot           7,772      7,808      8,144
bank            9,242      8,515      9,792
ctrl            5,016      5,129      5,258
index           9,970      9,802      9,660
ingress           448        441        436
egress          6,685      6,350      6,390
csr               465        464        467
desc pipe         871        871        871
wrappers        1,737      1,757      1,746
top glue        4,356      6,086      4,723
total          68,689     74,584     80,436
registers      14,772     15,368     15,963
==========  =========  =========  =========

At three lanes the lanes are 10,565, 8,390 and 8,406 cells. Lane 0 is
larger because it also takes the pivot unit's operands. Each lane holds
36/LANES entries in each of its two accumulator sets, so a lane grows as the
count falls, and each lane added costs about 5,900 cells net. The bank, index
and top glue counts move by up to 1,700 cells between runs for the same RTL
of those units, which is the spread of the synthesis itself.

Placed size
-----------

The LANES = 3 netlist was taken through placement and repair (runs/runs.csv,
run ``place-e``). It held 81,854 cells (taps aside), 9.7% over the
synthesized count, before the clock tree and hold repair. With those the
usual 10 to 15% gives these estimates:

==========  ===========  =================
LANES       Synthesized  Placed (+10..15%)
==========  ===========  =================
2                68,689    75,600 .. 79,000
3                74,584    82,000 .. 85,800
4                80,436    88,500 .. 92,500
==========  ===========  =================

No value of LANES comes near 50,000 placed cells. LANES = 2 comes nearest,
at about 78,000. The specification's limit of 100,000 planned cells allows
150,000 at synthesis, so every count passes the size check of sign-off.

Floorplan sizes
---------------

The outline is derived from the synthesized netlist at every run. For the
LANES = 3 netlist the cells take 10,391 um2 and the seven macros 7,374 um2,
so 54% utilization gives a core of 32,900 um2. At 1.6:1 with whole rows, in
steps of eight rows (2.16 um, a common multiple of the 0.27 um row and the
0.048 um M4 pitch, so that macros flush with the north edge keep their pins on
tracks), the outline is 230.742 x 142.560 um.

==============================  ==========  =========================================
Size                            Value       Reason
==============================  ==========  =========================================
Bank wall                       106.88 um   four banks of 16.72 um and two channels
Bank channel                    20 um       bank interface registers of each pair
Staging channel                 10 um       write and read registers of the pair
Pin keep-out                    1.08 um     five BUFx2 a macro input at 65% density
South strip under the wall      58.56 um    die height less the 84 um banks
Lane strip                      186.88 um   wall widened 40 um on each side
Free middle of a bank channel   8 um        channel less 6 um along each pin edge
Descriptor band                 30 um       289 pins on alternate M4 and M6 tracks
==============================  ==========  =========================================

The pin keep-out is sized for the widest case, the 256x128 banks: 138 inputs
times five BUFx2 of 0.073 um2 is 50 um2, spread at 65% along the 84 um pin
edge, which gives 0.92 um, rounded up to 20 sites. The staging SRAMs need
0.99 um by the same count and the index SRAM 0.56 um.

The lanes and the pivot (5,310 um2 placed) fill the lane strip of
10,944 um2 to 49%. The south-west corner west of the strip is left to the CSRs
and the units of the west region.

The power grid uses M5 straps at 5.4 um, M6 straps at 10.8 um that skip the
descriptor band, and M7 straps of 0.544 um at 10.8 um as the block's supply
pins. The widths of the strip split, the free channel middle and the M6 pitch
were set at the first route (First route of the whole top, section Congestion), where the
first placement's values did not route.
