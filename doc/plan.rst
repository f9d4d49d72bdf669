Pirapora-LDL block plan
=======================

Pirapora-LDL factors a sparse symmetric matrix H into L D L^T, where L is
unit lower triangular and D is diagonal. H is made of 6x6 pose blocks and 3x3
landmark blocks, with 6x3 and 3x6 blocks between them. The block is one flat
level, ``ldl``, on ASAP7 with seven SRAM macros. It runs at 933 MHz on
``clk_core`` by the specification, is closed at 1,066.5 MHz (937 ps) from
release 1.4 (Speed grade), and is configured over AXI4-Lite on ``clk_cfg``. Timing is flat
because there is only one level.

This document is the specification. What is seen at the ports and registers
is given in more detail in the interface notes (doc/interface.rst).

Normal operation
----------------

A job is one matrix, sent on the ingress stream as a start beat followed by
one packet per supernode (block column) in elimination order. You write the
job registers over AXI4-Lite and set START. The block then accepts the
stream, factors each supernode and sends one egress packet per supernode,
holding the column's L and D. When the last packet has been sent, DONE is set
in STATUS and, if enabled, ``irq`` is asserted.

The host does the symbolic analysis. Each column header lists the block rows
of the column, struct(j), and the host must list every row that has an
original block or receives an update (fill-in). A listed block that has no
original values is sent as zeros.

For supernode j of width w (3 or 6) the engine performs these steps in order.

1. Copy. The column header, structure words and blocks are read from the
   staging SRAM. The structure words go to the index SRAM one word a cycle.
   Every block is written into a newly allocated factor-store slot.
2. Diagonal initialization. The diagonal block gets its accumulated target
   (see below) added: v = fma(a, 1.0, t) for every entry, where a is the
   original value and t is the target value, or -0.0 when the diagonal block
   has no target.
3. Pivot. The pivot unit loads the lower triangle and factors it into
   L_jj, D_j and 1/D_j, using lane 0 for its multiply-adds.
4. Solve. Each off-diagonal block i is initialized the same way and solved,
   giving U_ij = L_ij D_j and L_ij.
5. Update. The index unit walks the pairs (i, k) of struct(j), k in ascending
   order outside and i >= k in ascending order inside, and the lanes update
   each target T_ik -= U_ij L_kj^T. A target that does not exist yet is
   created at +0.0 by its first update.
6. Egress. The column's packet (diagonal block with D on its diagonal, then
   each L_ij) is streamed, and the slots are freed.

Supernode j+1 starts its copy once every lane result of supernode j has been
written to the factor store. Egress of supernode j runs while later
supernodes are processed.

Arithmetic
----------

Every value is IEEE binary32. The multiply-add fma(a, b, c) computes a*b+c
exactly and rounds once, to nearest even. Subnormal inputs are taken as zero
of the same sign, and a result whose rounded magnitude is below 2^-126 is
returned as zero of the result's sign. A NaN result is 0x7FC00000. Infinite
operands follow IEEE 754 (inf*0 and inf-inf give NaN). A plain product is
fma(a, b, -0.0). Negation flips the sign bit.

The reciprocal is faithfully rounded (the result is one of the two binary32
values next to the exact quotient). It is defined bit for bit by the
reference model: a piecewise-linear seed from a table of 64 intervals and one
Newton-Raphson step in fixed point (model/ldl_recip.py). It is only applied
to pivots that pass the pivot checks. Synthesis rebuilds the reciprocal's three
multipliers, so the sign-off command's rtl check leaves the registers
``seed_1``, ``error_2`` and ``correction_3`` (52 compare points) on random
cycles. ``make equiv-pivot`` proves them cone by cone, by a unit-level
equivalence proof and by applying every input pattern (runs/equiv-pivot.rst).

Summation order
---------------

The reference model (model/ldl_model.py) fixes the order of every
operation, so results do not depend on stream timing. For entry (r, s) of a
block:

======================  =====================================================
Step                    Operation
======================  =====================================================
target update m         t = fma(-u[r][m], l[s][m], t), m = 0 .. w_j-1, for
                        each supernode j in stream order; t starts at +0.0
initialization          v = fma(a, 1.0, t), t = -0.0 when no target exists
pivot column c          d_c = v[c][c]; rd_c = recip(d_c);
                        L[r][c] = fma(v[r][c], rd_c, -0.0) for r > c;
                        v[r][s] = fma(-v[r][c], L[s][c], v[r][s]) for
                        r >= s > c
solve column c          U[r][c] = v[r][c]; L[r][c] = fma(U[r][c], rd_c, -0.0);
                        v[r][s] = fma(-U[r][c], Ljj[s][c], v[r][s]) for s > c
======================  =====================================================

Each entry is updated in increasing c (or m). A diagonal target is computed
in full, both triangles, and only its lower triangle is used.

Pivot checks and error codes
----------------------------

A job stops with an error code in STATUS. The codes are:

====  ==================  ====================================================
Code  Name                Cause
====  ==================  ====================================================
0     NONE                no error
1     PIVOT_ZERO          a pivot is zero (after flushing)
2     PIVOT_NONFINITE     a pivot is infinite or NaN
3     PIVOT_HUGE          a pivot's magnitude is 2^126 or more, so its
                          reciprocal would be flushed
4     STRUCT              a header does not match the structure: wrong code,
                          a column index that is not the packet's position,
                          width or size not 3 or 6, a row not above the
                          column, rows not ascending, a block header that
                          differs from its structure word, a packet whose
                          tlast is not on its last beat, or a target left
                          over for a column that did not list its row
5     LIVE_OVERFLOW       a slot is needed, none is free, and none is waiting
                          for release
6     STAGE_OVERFLOW      a supernode is longer than 256 staged beats
7     ABORTED             ABORT was written
====  ==================  ====================================================

ABORT stops a running job from the CSRs. The core drops the work in
flight, ignores the lane results still in the pipeline, frees every slot and
clears the target map, and the egress ends the stream with a status beat that
carries code 7. ABORT while no job runs has no effect. A stop that an error
causes waits until the egress has sent every packet that precedes the error
in stream order, so the output of a stopped job does not depend on stream
timing. ABORT during that wait takes the stop at once with the error's code
and column.

START is refused with SLVERR, and START_ERR is set in STATUS (see the
interface notes), if the core is in reset, a job is running, JOB_COLS is
zero, JOB_LIVE is over 85, JOB_STAGE is over 256, or JOB_TAG is a recorded
stopped tag (code 6). The configuration domain keeps two records of stopped
jobs: the tag of the last job stopped by an error, ABORT or core reset, which
the next stop replaces, and the tags of every job stopped since the ingress
last took a start beat, which are forgotten when it takes one, because every
beat of the streams queued before it has then gone by. A configuration reset
(``rst_cfg_n`` alone or with ``rst_core_n``) clears both. With several stopped
streams waiting, each of their tags is refused until a later job's start beat
is taken.

Stopped streams
---------------

A stopped job can leave beats on the ingress, and a job stopped before its
start beat was taken leaves its whole stream. The ingress keeps its place in
the input stream through every stop, so that the next job drops those beats
and takes none of them for its start beat.

A beat stands at a packet boundary when it is the first beat taken after both
resets (``rst_core_n`` and ``rst_cfg_n`` asserted together, which is what
power-up is), when the beat taken before it had tlast high, or when the beat
taken before it stood at a boundary and had 0x5354 in bits 63:48, because a
start beat is a packet of its own whatever its tlast. Every beat that the
ingress handshakes counts, dropped or staged. An error, ABORT or core reset
alone does not move the place, and a reset of both domains together sets it
to a boundary.

After an accepted START the ingress takes as the job's start beat the first
beat that stands at a packet boundary with 0x5354 in bits 63:48 and JOB_TAG in
bits 47:40 (other bits and tlast ignored), and drops every beat before it. A
beat inside a packet (a value, header or structure beat) is never taken as a
start beat. The remaining beats of a stopped job, and the whole stream of a
job stopped before its start beat was taken, are therefore dropped by the
next accepted job's search. After a configuration reset, or after both
resets, while stopped streams still wait, the host must give the next job a
tag that none of them used. After both resets the ingress also takes the next
beat as standing at a boundary, so the stream source should restart with the
block.

Live set and job limits
-----------------------

The factor store holds 85 slots. A slot holds one block of up to 6x6 values.
A supernode j with n off-diagonal blocks holds 2n+1 slots while it is
current: its diagonal slot, one slot for each original block (which later
holds U_ij) and one for each L_ij. The copy takes the diagonal slot and the U
slots, each once its block header has passed, and the solve takes the L slot
of each block in order. A block whose target exists takes over the target's
slot as its L slot, and any other block takes a free slot. A target holds one
slot from its first update until its column's solve takes it over, and a
diagonal target until its diagonal block is initialized. The U slots are
freed when the supernode's updates are done, the diagonal and L slots when,
in addition, the supernode's egress packet has been sent.

When no slot is free and some are waiting for release, allocation stalls.
When none is waiting, the job stops with LIVE_OVERFLOW. The slots that earlier
supernodes hold for their egress therefore count as free, and a supernode's
packet needs its own 2n+1 slots beside the live targets. JOB_LIVE is the
host's bound on the live set (the model's live_slots), and START refuses a
bound over 85.

A supernode's staged size is 1 + ceil(n/2) + sum over its blocks of
(1 + cols x ceil(rows/2)) beats, at most 256 (JOB_STAGE). A job has at most
256 block columns, and a supernode at most 12 off-diagonal blocks, which the
staging SRAM holds. The live set binds first: a pose column with n blocks
below it holds 2n+1 + n(n+1)/2 slots, so n is at most 10 in a job that fits.

The model's live_slots counts, at the copy of each column and at the end of
its updates, the column's 2n+1 slots, every live target and the diagonal and
L slots of the previous column, which may still wait for egress. Largest
shapes that fit:

- 11 fully connected poses (live_slots 85, at the copy of column 1).
- 10 poses in an odometry chain and 60 landmarks, each seen by 3 poses, with
  the landmarks eliminated first (live_slots 77 for the bench's case).

The job registers are captured at START, so a configuration reset during a
job does not change it. Errors are checked in stream order. Within column j
the order is:

1. a staged packet over 256 beats (STAGE_OVERFLOW),
2. the column header, the structure words and the position of tlast
   (STRUCT, which includes a structure row at or beyond JOB_COLS),
3. the diagonal block's header and slot, then the header and U slot of each
   block below in order (STRUCT or LIVE_OVERFLOW),
4. the pivot checks in column order,
5. the L slot of each block below in order (LIVE_OVERFLOW),
6. the check for leftover targets after the column's blocks are initialized
   (STRUCT),
7. the slot of each new target during the updates (LIVE_OVERFLOW).

A job stopped at steps 1 to 6 sends the packets of the columns before j, and
one stopped at step 7 sends column j's packet too, before the status beat.
Reserved header bits and the start beat's tlast are ignored.

Units and pipelines
-------------------

============  ================  ==============================================
Unit          Module            Contents
============  ================  ==============================================
FMA lanes     ldl_fma           binary32 fused multiply-add (radix-4 Booth,
                                counter tree, 4 stages), two accumulator sets
Pivot         ldl_pivot,        6x6 register file with three read ports and
              ldl_recip         one write port, reciprocal, column sequencer
Index         ldl_index         slot allocator and release, target map,
                                structure walk
Bank          ldl_bank          factor bank ports, read registers, column
                                and entry streams to the lanes
Control       ldl_ctrl          job sequencer, copy, frames, update schedule
Ingress       ldl_ingress       stream parser, staging ping-pong
Egress        ldl_egress        packet builder
CSRs          ldl_csr           AXI4-Lite slave, job and status registers
Descriptors   ldl_desc_pipe     two register stages, 289 bits
Wrappers      ldl_sram_*,       SRAM macros, ICG cells, reset synchronizers
              ldl_clock_gate,
              ldl_reset_sync
============  ================  ==============================================

FMA lane
~~~~~~~~

Operands presented at a lane's ports in cycle t are captured into its
operand registers, computed in four stages (Booth recoding, partial products
and counter tree with the exponent difference and alignment; 3:2 merge and
carry-propagate add with leading-zero anticipation; normalization; rounding
and packing) and the result is valid at the ports in cycle t+5. The x or z
operand can be taken from the lane's accumulator, written at the end of cycle
t+4, so an entry can be issued again from cycle t+5 on.

Each lane owns a fixed set of entries of the 6x6 frame. Entry e = 6s + r
(column-major) belongs to lane e mod LANES, at index e div LANES of that
lane's accumulator set, so each lane holds 36/LANES entries (12 at three
lanes). A frame issues every entry of its block once per phase, lanes side by
side, so an entry is reissued every 36/LANES cycles, never sooner than 9.
Entries outside the block's rows and columns are not issued. Small blocks
therefore take a full phase, and a 6x6 update takes 6 phases of 36/LANES
cycles: 72 cycles at three lanes. The second accumulator set takes the next
frame while the first one's results are still being written.

Pivot loop
~~~~~~~~~~

The loop is counted from the cycle in which d_c is written into the register
file to the cycle in which L_c+1,c is written back. d_c is forwarded from the
write port into the reciprocal's input register, the reciprocal takes five
stages, and the scaling multiply takes the lane's five cycles. The loop is at
most 13 cycles, and the bench asserts it.

Memories
--------

========================  ================  ==================================
Instance                  Macro             Use
========================  ================  ==================================
u_stage0, u_stage1        fakeram_256x64    staging ping-pong, one beat a word
u_index                   fakeram7_256x32   structure words of the current
                                            and the previous supernode
u_bank0 .. u_bank3        fakeram_256x128   factor store, 85 slots
========================  ================  ==================================

Every macro is single-port with no write mask, so every write is a whole
word. The wrappers register the read data next to the macro, so read data is
valid two cycles after the request, and they hold the enables off while
``scan_en`` is high.

Slot n occupies addresses 3n to 3n+2 of all four banks, so it is read as
three wide rows of 512 bits. A block is stored column-major with each column
padded to 8 values. Value (r, s) is at address 3n + s/2 of bank
2(s mod 2) + r/4, in bits 32(r mod 4) + 31 down to 32(r mod 4). A wide row
therefore holds two whole columns. In the diagonal slot, column s holds
L_jj[r][s] for r > s, D_s at row s, 1/D_s at row 6 and zero elsewhere, so D
and 1/D are written once, with their column.

Clocks and resets
-----------------

=========  ========  =========================================  ==============
Clock      Period    Source                                     Domain
=========  ========  =========================================  ==============
clk_core   0.937 ns  port, south edge                           all but CSRs
clk_cfg    1.874 ns  port, south edge, divided from clk_core     AXI4-Lite,
                     at the chip's clock controller              CSRs, irq
=========  ========  =========================================  ==============

The specification's periods are 1.072 and 2.144 ns; the block is closed at
0.937 and 1.874 ns and meets both (Speed grade).

Both clocks rise together on every other rising edge of ``clk_core`` and are
timed as one synchronous pair. The core takes every command from the CSRs by
edge detection, and holds every event for the CSRs for exactly two core
cycles, so ``clk_cfg`` samples it once.

Each reset passes through two plain flip-flops on its own clock, which both
assert and release it synchronously (ldl_reset_sync). The synchronized reset
gates the domain's handshake outputs, resets its control state and is what
the other domain sees, so no flop samples a reset that changes within a
cycle. These flops stay out of the scan chains.

===========  =================  =============================================
Reset        Minimum length     Effect
===========  =================  =============================================
rst_core_n   4 clk_core cycles  Core in reset after 2 cycles: the job and the
                                descriptor pipe are cleared, s_axis_tready,
                                m_axis_tvalid and desc_out_valid are low. The
                                CSRs show CORE_RESET, refuse START and job
                                register writes with SLVERR, and a running
                                job is marked stopped with its tag.
rst_cfg_n    4 clk_cfg cycles   CSRs, irq, the AXI4-Lite handshakes and the
                                record of stopped tags reset. The core sees
                                no command. A running job continues, but its
                                DONE or ERROR is lost and its tag is not
                                recorded if it stops.
both         4 clk_cfg cycles   Both of the above, and the ingress takes the
                                next beat as standing at a packet boundary.
===========  =================  =============================================

After a core reset, the egress sends one status beat with code RESET before
its next packet header. The ingress keeps ``s_axis_tready`` low until the
next START is accepted, and keeps its place in the input stream (Stopped
streams).

That status beat is the first egress beat after a core reset
(``m_axis_tdata`` = 0x5E00_FF00_0000_00FF, ``m_axis_tlast`` high).
``m_axis_tvalid`` is low from the second rising edge of ``clk_core`` after
``rst_core_n`` falls until the third edge after it rises, and high from that
edge on, so the beat moves at the fourth edge after the release at the
earliest, or at the first later edge with ``m_axis_tready`` high. A release
that misses setup at the first synchronizer flop moves each of these edges one
later. tests/reset checks exactly this.

Modes
-----

``func`` runs the clocks above. ``shift`` runs both clock ports at 100 MHz
with ``scan_en`` high and both resets held high. Capture uses the functional
clocks. Eight scan chains of SDFH flops are stitched after placement: chain 7
holds the ``clk_cfg`` flops and chains 0 to 6 the ``clk_core`` flops. No chain
ends on a synchronizer stage. Clock gates are ICG cells with their test
enable on ``scan_en``.

Vt plan
-------

Flops, clock gates, clock buffers, hold buffers and the units off the critical list
(index, control, ingress, egress, CSRs, descriptor pipe) are RVT. Synthesis
may use LVT in the lanes, the pivot and the bank interface. SLVT is used only
where repair of the critical paths (FMA multiply, alignment and
normalization, bank read and bank mux) needs it, and a recovery pass swaps
cells back where slack allows. From release 1.4 a clock gate whose enable
misses the setup margin takes SLVT, the stream ports' gates at the tree stage
and the others in the ECO rounds (Speed grade). The limits are SLVT at most
28% and RVT at least 30% of the cells, fill, decap and taps aside; the SLVT
allotment by unit is in Speed grade.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long side east-west, sized for
54% utilization with the macros counted. The factor banks stand as a wall
flush with the north edge, in two mirrored pairs, each pair facing a 20 um
channel for its bank interface registers. The lanes and the pivot take the
south strip under the wall. The staging SRAMs stand flush with the north edge
west of the wall, under the ingress pins, and the egress takes the region
east of the wall under the egress pins. The index SRAM and the control sit in
the west region, and the CSRs in the south-west corner by the AXI4-Lite pins.
The descriptor bus enters on the west edge in a band centred on the die's
mid-height, leaves at the same positions on the east edge, and is routed on
M6.

The sizes below were derived from the synthesized netlist at LANES = 2 (68,570
cells, 9,595 um2 of cells and 7,374 um2 of macros). Since the RTL freeze the
outline is fixed in flow/settings.tcl as 4,145 sites by 520 rows, and the
floorplan stage stops if a netlist would fill more than 60% of it.

============================  ====================  ==========================
Size                          Value                 Reason
============================  ====================  ==========================
Die and core                  223.830 x 140.400 um  54% utilization, 1.6:1,
                                                    whole rows
Bank wall                     106.88 um             four 16.72 um banks and
                                                    two 20 um channels
Pin keep-out                  1.08 um               five buffers an input
South strip                   56.4 um tall          die height less the banks
Lane strip                    wall + 20 um west     lanes and pivot at about
                              and 60 um east        50% density
Descriptor band               30 um at mid-height   289 pins on M4 and M6
Region density limit          70%                   checked in CI
============================  ====================  ==========================

The bank interface stays in the south strip next to the lanes rather than in
the channels between the banks, because its traffic to the egress, index and
control units would otherwise cross the bank wall, where M6 is the only free
horizontal layer, and the trial route of that arrangement overflowed
(runs/placement-1.rst).

Power grid
----------

The grid is derived from the block's current at the workload. The second
whole sign-off run of the first layout (route-i, before release 1.0) measured
74.1 mW, of which the seven macros
draw 22.5 mW by the specification's figures (4.0 mW a bank, 2.5 mW a staging
SRAM, 1.5 mW for the index). At 0.7 V that is 106 mA, and the cells' 52 mW
spread over the 24,050 um2 outside the macros give a mean of 3.1 uA/um2. The
limit is 3% a rail (21 mV). The router's own drop analysis, run once the
clock tree stands, serves as the estimate before routing, and sign-off judges
the routed layout.

The block is fed over its M7 straps, which are its supply pins and where the
top's M8 and M9 grid lands, so the drop is taken by the rails, the M5 and M6
straps and the vias between them. For a strap that is fed every L um and
carries a load of i A/um, the worst drop is i R L^2 / 8, with R the strap's
resistance per um. The table uses the kit's wire resistances (M1 70 and M2
46 ohm/um at 18 nm, 0.46 ohm a square on M5 and 0.38 on M6) at the mean
current density. Hot spots draw two to three times the mean.

=========  ===================  =========  ===========  =========  ============
Layer      Width, pitch         Fed every  Load         Drop       Note
=========  ===================  =========  ===========  =========  ============
M1 + M2    18 nm rails, every   5.4 um     0.83 uA/um   0.08 mV    both rails
           row                                                     together
M5         0.12 um, 5.4 um a    10.8 um    16.6 uA/um   0.93 mV    under every
           net                                                     M6 strap
M6         0.288 um, 10.8 um a  at every   0.18 mA a    0.3 mV     via stacks
           net; 0.16 um across  M5 strap   crossing                to M7
           the band
M7         0.544 um, 10.8 um a  whole      none         0          block pins
           net, over M5         length
=========  ===================  =========  ===========  =========  ============

The mean drop is then about 1.3 mV (0.2%), and three times that at a hot spot
stays under 1%. The M5 term grows with the square of the distance between M6
straps, which is why the descriptor band must not cut them. An earlier grid
left the band's 30 um without M6, so its M5 straps hung 43 um from the
nearest M6 strap, and the M5 drop there rose to 14.8 mV at the mean density.
The sign-off run measured 5.04% at the foot of bank 3 in the band. Three
pairs of narrow straps (0.16 um) now cross the band at the regular pitch. They
take 20 of the band's 469 M6 tracks, and the 144 descriptor bits on M6 are
spread over the tracks that remain. Each M7 strap lies over an M5 strap of its
own net, so that the two meet in a via stack at every M6 strap and no M5
current runs along M6.

The banks take their 5.7 mA each through their M4 supply pins from the three
M5 straps of each net that cross them, about 23 uA/um a strap over the
bank's 84 um, which the M6 straps above the bank take every 10.8 um as they
do over the cells.

``make ir-cts`` runs the router's drop analysis once the clock tree stands,
with the cells' power from the timer at a uniform activity scaled to 52 mW and
the macros at the specification's figures, and stops above 2.7%. CI runs it.
The table gives each estimate beside the sign-off figure of the same layout.

==========================  =============  ==========================================
Analysis                    VDD drop       Worst place
==========================  =============  ==========================================
Earlier grid, placement     5.08% (VSS)    index SRAM, in the band
First run of this grid:
  placement                 1.05%          descriptor clock gate
  clock tree                1.97%          leaf clock buffers at the foot of bank 3
  routed                    2.10%          leaf clock buffers at the foot of bank 3
  sign-off                  2.42%          clkbuf_leaf_441_clk_core (148.0, 57.5) um
Releases 1.0 and 1.1:
  clock tree                2.62%          leaf clock buffers at the foot of bank 3
  sign-off                  2.87%          clkbuf_leaf_393_clk_core (148.0, 57.0) um
Release 1.2, sign-off       1.99%          clock buffers moved off the rails' dead
                                           ends (runs/release-1.2.rst)
Release 1.3, sign-off       1.73% (VSS     load_slew13028 (148.1, 57.0) um, below
                            1.30%)         bank 3 (runs/release-1.3.rst)
Release 1.4, sign-off       0.53% (VSS     load_slew14294 (129.2, 63.5) um; VSS at
                            0.57%)         clkbuf_1_0_0_clk_core (133.3, 58.3) um
                                           (runs/speed-1.4.rst, record-1.4a)
==========================  =============  ==========================================

The placement estimate misses the clock tree, whose leaf buffers draw the
densest current. The worst place was where the rails end at a bank's edge and
are fed from one side only, by the M5 strap up to 5.4 um away, with a
cluster of leaf buffers for the bank's wrapper registers at the dead end.
Sign-off read 1.1 to 1.2 times the estimate at the clock tree. The 2.7%
budget therefore stops a grid or placement that would clearly break the limit,
but it cannot promise the limit: the layout of releases 1.0 and 1.1 kept only
0.13% of margin at sign-off. From release 1.2 the tree stage moves the clock
buffers off the rails' dead ends, and the current layout, that of release
1.4 at 937 ps, reads 0.53% on VDD and 0.57% on VSS at sign-off, 2.4% below
the limit. M3 straps that fed the dead ends cut the estimate to 1.09% but did
not route (runs/ir-1.rst). The figures rest on the specification's macro
powers, since the SRAM models carry no power, and are estimates.

Clock tree
----------

Both clock pins stand near the south edge's centre, and each feeds one BUFx4
placed beside it. The two pins then carry the same small load, so a driver of
one size outside delays both clocks alike and clocks delivered in phase at the
pins stay in phase. Behind its port buffer, ``clk_core`` is built as one tree
with a BUFx24 root, buffers from BUFx4 to BUFx16f, a skew target of 80 ps and a
slew target of 50 ps. The tree builder takes each clock gate as a sink with
the delay of the branch behind it, so a gate is clocked ahead of its flops by
that delay and its own. Before the tree is built, each gate whose flops span
more than a leaf cluster (30 um) is split into copies beside its flops, on the
same enable, test pin and clock, so that few gates need a branch behind them
and their enables keep most of the cycle (Clock gating).
The lane strip is closed to cells outside its group, so its region and group
come off while the tree builder runs and go back after it with their members,
and every tree buffer that then stands in the strip joins it. Left closed,
the builder legalized each buffer that its clusters put in the strip onto the
strip's north or east edge, and the branches to the lanes and the pivot ran
back and forth across that edge. The buffers behind the lane gates also went
past the bank wall, up to 78 um from their flops. Once the tree stands, each buffer
below a gate moves to the centre of its loads, from the leaves up, and every
cell that the tree stage adds inside the strip joins the strip's group, gate
copies among them. From release 1.4 the main tree's buffers of which three
quarters of the loads (buffers aside) lie in the strip move to the centre of
those loads and join it too, a tree net whose loads leave a gap of more than
15 um along the wider side of their box is split there with a BUFx8 for the
far group, and each SRAM gate fed from a tap more than 30 um away gets a
buffer beside it. Every clock pin of a register, a gate or a macro is then
held to 60 ps at TT, like the registers' (design review, G15; own check
clock_tree).
``clk_cfg`` is built alone and then padded behind its port buffer until its
mean insertion delay matches that of ``clk_core``, since both clocks rise
together at the pins.

The SRAMs are clocked ahead of the registers, so that their inputs need no
hold buffers and their read data has more of the cycle. The tree stage takes
each SRAM's clock gate off the tree, sizes it to ICGx5 for the macro's 25 fF
clock pin, moves it beside that pin and hangs it on the nearest tree buffer
that leads the registers' mean arrival by the set lead at FF, with any delay
buffers ahead of the gate. The lead that the design needs follows from the
slack at the SRAM pins, which changes one for one with the lead: hold into the
SRAM gains, and setup into it and hold out of it lose. Releases 1.0 to 1.3
aimed at 30 ps (a window of 22 to 38 ps), and on the extracted final layout of
release 1.0 (runs/route-2.rst) the clock tree report gave:

==============  ============  ================  =================  ===============
SRAM            Lead at FF    Hold into, FF     Setup into, SS     Hold out, FF
==============  ============  ================  =================  ===============
u_bank0         34.8 ps       57.0 ps           82.3 ps            151.3 ps
u_bank1         40.2 ps       53.3 ps           118.8 ps           155.3 ps
u_bank2         30.8 ps       44.0 ps           126.1 ps           146.2 ps
u_bank3         30.5 ps       39.5 ps           110.5 ps           142.5 ps
u_index         39.0 ps       21.1 ps           192.9 ps           149.3 ps
u_stage0        37.6 ps       23.6 ps           355.6 ps           155.3 ps
u_stage1        37.7 ps       24.3 ps           287.6 ps           154.3 ps
==============  ============  ================  =================  ===============

With 10 ps of margin on each slack, the index and staging SRAMs needed a lead
of at least 28 ps at FF, which their hold into the SRAM set, and the banks
none, while the lead had to stay under about 130 ps at SS, where setup into
u_bank0 bound.

At 937 ps the bound moved: on the 937 ps layout with the 30 ps aim the banks
led by 47 to 58 ps at SS (the index and staging SRAMs by 69 to 78 ps) and
their address pins kept 0 ps of setup, while
their read paths kept 280 ps and hold into every SRAM 21 ps or more at FF.
Release 1.4 aims at 20 ps at FF (window 12 to 28 ps). The report on its final
layout (flow extraction, the layout of the record run) gives:

==============  ============  ================  =================  ===============  ===============
SRAM            Lead at FF    Hold into, FF     Setup into, SS     Lead at SS       Hold out, FF
==============  ============  ================  =================  ===============  ===============
u_bank0         20.7 ps       13.4 ps           26.6 ps            21.7 ps          130.6 ps
u_bank1         33.6 ps       25.5 ps           22.7 ps            47.6 ps          105.4 ps
u_bank2         35.6 ps       41.7 ps           27.3 ps            46.8 ps          120.6 ps
u_bank3         22.9 ps       27.8 ps           32.7 ps            37.5 ps          164.1 ps
u_index         27.3 ps       11.9 ps           131.8 ps           47.3 ps          146.9 ps
u_stage0        29.1 ps       12.2 ps           298.8 ps           54.6 ps          141.2 ps
u_stage1        29.2 ps       14.7 ps           319.2 ps           58.7 ps          148.0 ps
==============  ============  ================  =================  ===============  ===============

Hold into the index and staging SRAMs (11.9 to 14.7 ps) and setup into the
banks (22.7 to 32.7 ps) now bind on either side, with about 10 ps of room on
each; the routed leads come out up to 15 ps above the tree stage's aim,
since the registers' mean moves later once the tree is routed. These figures
rest on the typical-only SRAM models and are estimates.

Clock gating
------------

Most registers of the block load through an enable and change in about 1% of
the cycles or fewer at the workload, and each SRAM macro draws its clock pin
energy (1.345 pJ an edge in its Liberty view) on every edge while it is
accessed in 1 to 10% of the cycles. Both are gated, so that the clock reaches
a register or a macro only in a cycle that can change it.

Synthesis puts an RVT ICGx4 in front of every enable group of four bits or
more, with up to 16 flops behind one gate. The egress block-done slot stays
ungated, because its enable follows ``m_axis_tready``, which arrives too late
in the cycle for a gate. The enable is the register's own
load condition, so the function and the cycle timing stay as the RTL writes
them, and the sign-off equivalence proves each gate as an enable. The RTL
gates the two descriptor pipe stages (288 flops each) and the seven macros
itself, with ICGx1 cells in ldl_clock_gate. Below four bits a gate costs about
what it saves: its latch draws about 1 uW at the workload and its clock pin
(2.19 fF) about as much on the tree, against about 1.3 uW for the clock of one
idle flop.

The table gives the groups by unit, from the synthesized netlist and the
activity and instance power of the release 1.2 sign-off run, whose registers
carry the same names. The duty is the share of cycles in which at least one
bit of a group changed, which is a lower bound on the share in which its gate
opens. The saving counts the flops' internal clock power and their clock pin
load on the tree while the gate is closed, less each gate's own power. The
table is written by scripts/gating_plan.py (``make gating-plan`` with
``GATING_BASE`` set to the sign-off folder of release 1.2).

=================  =====  =====  =====  ===========  ===========  ==========  ============
Unit               Flops  Gated  Gates  Bits a gate  Duty median  Flop power  Saving
=================  =====  =====  =====  ===========  ===========  ==========  ============
u_bank_if          2768   2752   172    16.0         0.7%         2.90 mW     3.12 mW
u_index_unit       2155   1717   131    13.1         0.0%         1.91 mW     2.02 mW
u_pivot            2056   1344   84     16.0         0.0%         1.42 mW     1.54 mW
u_egress           1862   1830   136    13.5         0.0%         1.98 mW     2.10 mW
u_lane0            1719   1152   72     16.0         1.1%         1.21 mW     1.30 mW
u_lane1            1719   1152   72     16.0         1.1%         1.21 mW     1.29 mW
u_ctrl             1165   989    87     11.4         0.3%         1.11 mW     1.05 mW
u_desc_pipe        578    576    2      288.0        25.6%        0.70 mW     gated before
u_ingress          146    137    12     11.4         1.8%         0.15 mW     0.15 mW
u_bank0 .. 3       388    384    24     16.0         3.8%         0.42 mW     0.42 mW
u_csr              120    55     5      11.0         0.0%         0.03 mW     0.03 mW
u_stage0, 1        130    128    8      16.0         1.0%         0.14 mW     0.14 mW
u_index            17     16     1      16.0         0.6%         0.02 mW     0.02 mW
reset sync         4      0      0      \-           \-           0.00 mW     0.00 mW
total              14827  12232  806                              13.21 mW    13.21 mW
=================  =====  =====  =====  ===========  ===========  ==========  ============

The lanes and the pivot keep their pipeline registers, which load every
cycle, on the free clock. scripts/clock_gating_count.py counts the gated flops
of the final netlist and lists each group left ungated with its reason, from
the reviewed list in scripts/clock_gating_ungated.tsv.

Each macro's gate opens in a cycle with ``ce_in`` high, which is the cycle of
a read or a write, and in scan shift by its test pin, where ``ce_in`` and
``we_in`` are held low and the macro does nothing. The read data register
beside each macro loads only in the cycle after a read, and synthesis gates
it with the rest.

==============  ===============  ==========  ============  ========
Macro           Cell             ce_in high  1.2 internal  Saving
==============  ===============  ==========  ============  ========
u_bank0 .. 3    fakeram_256x128  10.3%       2.51 mW each  8.98 mW
u_index         fakeram7_256x32  1.1%        2.51 mW       2.48 mW
u_stage0        fakeram_256x64   3.9%        2.51 mW       2.41 mW
u_stage1        fakeram_256x64   3.3%        2.51 mW       2.42 mW
total                                                      16.32 mW
==============  ===============  ==========  ============  ========

Together the gates should take about 29.5 mW off the 73.17 mW of release
1.2, to about 44 mW with the specification's 22.5 mW of macro power, before
the savings on the clock tree above the gates. The target is 52.0 mW.

A gate's clock pin is its branch's insertion delay and the gate's own delay
ahead of its registers, so an enable must arrive that much earlier than a
register's data, and the gate's setup check (the clock gating check) is timed
at SS with the other endpoints. Synthesis leaves the multiplexer where an
enable is late. Each macro's gate is clocked ahead of the registers by the
SRAM lead and the gate's delay, so ``ce_in`` at the gate has the period less
that time. The tree stage moves each macro's gate beside the macro's clock
pin and feeds it from the early tap that the SRAM lead needs, with any delay
buffers in front of the gate.

Every gate's test enable is on ``scan_en``: the RTL gates by their port, the
synthesized ones by the scan swap stage, which moves each test pin from its
tie cell to ``scan_en``. Scan shift therefore clocks every flop, and the gates
are timed in the ``shift`` mode with the test pin held high.

Speed grade
-----------

From release 1.4 the block is closed at ``clk_core`` = 937 ps, the 1,066.5
MHz grade that is a quarter of the LPDDR4X-4266 data rate (1,066.5 MHz is
937.6 ps). A block closed there also meets the specification's 1,072 ps, so it
serves both the 933 MHz and the 1,066.5 MHz memory grades. ``clk_cfg`` runs at
1,874 ps, divided by two and in phase, scan shift stays at 100 MHz, and every
uncertainty, derate, corner and port delay in picoseconds is as before. The
functional constraints set the period once (``core_period``); the bench runs
of design.json take the same period as a plusarg, and the own check
``period`` compares the two.

The port delays are the neighbours' wires and output stages and do not
shrink with the period, so each port path's inside share loses the full
135 ps: 397 ps are left inside for the ingress stream from the mean clock
arrival, 457 ps for the egress stream and 507 ps for the descriptor bus, less
the uncertainty and the 5% derate on the clock paths.

Trial of release 1.3 at 937 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's netlist (synthesized at 1,072 ps) was taken through release
1.3's flow at 937 ps, once to the clock tree and once to the final ECO round,
and read path by path on the flow's own timing (trial ``t13``, runs/speed-1.4.rst).

At the clock tree, before the repair that follows it, 886 endpoints lay under
+20 ps. 394 of them were gate enables, 338 of these more than 100 ps short:
the tree stage splits gates into copies beside their flops, and the enable
nets to the copies (an AND3x1 driving 33 fF, a 502 ps edge) are repaired only
after it. These are gone after the repair of the next stage and are no class
of their own. The routed result then had 46 endpoints under +25 ps and 13
under 0, worst -51.5 ps:

===========================  ======================================  =====  ======  ==================================================
Class                        Start and end                           Count  Worst   Cause
===========================  ======================================  =====  ======  ==================================================
Port paths, ingress          s_axis_tvalid to 8 ingress gate         10     -51.5   Port path: 540 ps outside; gate enables clocked
                             enables and the 2 state flops                           100 to 160 ps ahead of their flops, RVT gate setup
                                                                                     60 to 68 ps, the 5% derate on the reference arrival
Port paths, descriptor out   u_desc_pipe stage 2 to desc_out_*       18     -7.4    Wire across the band: the stage-2 registers sat
                                                                                     180 to 210 um west of their east pins
Port paths, resets           u_core_reset_sync stage 2 to            2      -6.7    Wire across the band: the synchronizer in the west,
                             desc_out_valid, m_axis_tvalid                          its outputs in the east
Port paths, ready out        u_ingress state to s_axis_tready        1      +1.1    Logic depth behind the state flops
SRAM address and data        u_ctrl, u_pivot to bank write data      3      +11.1   SRAM access: the banks' clocks lead the registers
                             pins                                                    by 64 to 78 ps at SS
Datapath                     u_lane0, u_lane1 FMA stage 1;           11     +15.9   Logic depth; clock spread and OCV on 462 ps of
                             u_pivot reciprocal; u_ctrl                              insertion
Gate enables inside          u_ctrl copy state to u_ctrl gates       1      +24.7   Gate enables clocked ahead of their flops, wire
                                                                                     across the top band
===========================  ======================================  =====  ======  ==================================================

The lanes' FMA stages, the reciprocal's correction and the bank read and mux,
which the 1.3 release run put at the head of the 972 endpoints within 150 ps at
1,072 ps, close at 937 ps on the flow's own repair with the present Vt mix:
the flow holds them at about +15 to +25 ps, and no RTL retiming is planned.

Planned fixes
~~~~~~~~~~~~~

- Ingress and egress gate enables: a gate whose enable comes from a stream
  port and misses the margin at the tree stage takes SLVT (an ICGx4 asks 36 to
  46 ps of setup at SS against 60 to 68 ps in RVT) and is fed from a later tap
  of the tree, as far as its flops, which are port registers, stay within
  20 ps of the mean arrival. The ECO rounds give SLVT to any other gate whose
  enable misses their margin. No RTL change: the ports' timing is met by cell
  choice and placement, so the stream protocol stays as it is.
- Descriptor outputs: the stage-2 registers and the cells between them and
  their pins go beside the pins after global placement; the long wire becomes
  the stage-1 to stage-2 path, which has the whole cycle.
- Resets: the core reset synchronizer starts at the block's centre.
- SRAM address pins: the SRAMs' lead at FF comes down from 30 to 20 ps, which
  gives the address pins about 15 ps at SS and keeps hold into the SRAMs.
- Clock tree: the main tree's buffers whose loads lie in the lane strip move
  into it, leaves whose loads lie in two clusters apart are split, and each
  SRAM gate fed from a far tap gets a buffer beside it (design review, G15).
- ECO rounds: setup margin 22 ps on the flow's extraction, and each round lays
  out again the wires that its own route led around while it misses the
  margin.
- Placement: every cell starts at its unit's anchor, since the 937 ps netlist
  otherwise swapped the index unit and the bank interface in every draw.

SLVT allotment
~~~~~~~~~~~~~~

The Vt plan stands: flops, clock buffers and hold buffers RVT, and the units
off the critical list RVT where repair does not need more. SLVT is allotted by
unit as a ceiling well within the 28% limit, and the final layout's report by
unit (views/ldl_vt_mix.rst) is read against it:

================  ==============  ================================================
Unit              SLVT ceiling    Use
================  ==============  ================================================
FMA lanes         15%             multiply, alignment and normalization stages
Pivot             15%             reciprocal correction
Bank interface    8%              bank read mux
Control           10%             copy state to gate enables across the band
Ingress, egress   15%             stream handshake decode; SLVT gates
Index, CSRs       5%              none planned
Descriptor pipe   5%              none planned
SRAM wrappers     10%             address and write data multiplexers
Top level         15%             repair at the top level
Clock tree        0%              RVT
Timing repair     30%             setup rebuffering on the paths above
Block             10%             against the 28% limit
================  ==============  ================================================

Clock gates stay RVT except those whose enable misses the margin, which take
SLVT as above. RVT stays above 30% with a wide margin.

Spare cells and metal-only changes
----------------------------------

From release 1.5 the base layers hold spare cells and metal-programmable
revision bits, so that a late change of function costs the metal masks and
not a full mask set. A change is made by moving wires and vias: a spare
loses its tie and joins the logic, or a revision bit moves to the other tie
of its pair. No cell is added, removed, moved or resized.

The spares stand in 49 clusters, each with one set of the kinds below. The
sizes are those of the control and CSR logic that a late fix replaces or
extends, x1 and x2 in RVT.

===============  =========  ==================================================
Kind             Per        Use
                 cluster
===============  =========  ==================================================
INVx2            2          polarity, the inverted output of a flop
BUFx2            1          a long new net, a hold delay
NAND2x1, NOR2x1  2 each     any function, with the inverters
AND2x2, OR2x2    1 each     a term added to an enable or a condition
AOI21x1,         1 each     a term added in front of an existing gate
OAI21x1
AO22x1           1          a 2:1 select, with an inverter
XOR2x1           1          a parity or a compare bit
DFFHQNx1         2          a new state bit; with an AND2 or NOR2 of the
                            cluster in front it resets synchronously, as every
                            register of the block does
TIELOx1          3          ties for the inputs, up to 11 pins each
===============  =========  ==================================================

The share follows from the changes that a late fix is expected to need. A
missing or inverted condition (such as the interrupt term of release 1.5.1)
takes one to three gates, a new status bit one or two flops and up to ten
gates, and a new state-machine arc five to fifteen gates. A cluster holds
15 spares, so the largest of these draws on two or three clusters within 50
um of each other. The 49 clusters hold 735 spares and 147 ties, 882 cells or
1.50% of the 58,652 cells of release 1.5's layout (1.25% without the ties),
and 96 um2, 0.3% of the core.

The clusters are placed by the flow's spare stage, after the scan chains are
stitched and before repair and detailed placement, so that both work around
them. The stage samples every fourth row (by height) at a pitch of 1 um and adds
clusters one by one, each where it reaches the most samples that none
reaches yet, within 21 um. Allowing 3 um for a cluster's half width and 1 um
for the sampling, every standard-cell site then lies within 25 um of a spare
of each kind, in the lane strip, the bank channels, the control, CSR and
egress areas alike. The own check ``spares`` (scripts/spare_map.py) measures
this on the final layout at every row and every 18th site, and fails on a
site farther than 25 um from any kind; on release 1.5 the worst is 23.1 um.

Spares are kept out of everything that could change them. Their inputs are
tied low and their outputs are open. They are placed FIXED and dont_touch,
so that repair, the ECO rounds, Vt recovery and fill work around them. They
join no scan chain, because the chains are stitched before they exist, and no
clock tree, because their flops' clock pins are tied. Every spare is RVT and
counts in the Vt mix, the cell count and the clock-gating share (its flops
as ungated flops).

A metal-only change may touch M1 to M4 and the vias V1 to V3, seven masks.
The spares' pins and ties are on M1, and the flow routes the changed nets on
guides limited to M2 to M4 (``eco_metal_layers``), which leaves the straps,
clock trunks and descriptor band on M5 to M7 and every layer below M1 as
they are. The nets that a change reroutes must have used M1 to M4 alone in
the base, which holds for the short nets of the CSR and control logic; a
change on a net that climbs higher touches that layer's mask too.

A spare flop gets its clock by moving its clock pin from the tie to the
nearest leaf net of its clock and gate, within M1 to M4. The added pin load,
about 0.6 fF, moves that leaf's arrival by under 1 ps. The flop stays off the
scan chains unless the change also threads it into the nearest chain hop,
whose shift hold must then be checked.

The spares cannot serve a new port or pin, a change to a memory, a new clock
gate, or a change of drive or Vt, since all of these are base layers. A
region holds two spare flops a cluster, so a change that needs more than
about six new flops in one unit draws on clusters farther than 25 um away.
A spare on a path with little slack (the lanes, the pivot, the bank reads)
may not close at 937 ps.

Each bit of the ID's low byte, the metal revision, comes from a TIEHIx1 and
a TIELOx1 (rtl/ldl_rev_bit.sv) that stand side by side in one row beside the
read logic of that bit. The bit's net is on one tie and the other tie's
output is open, so that a bit is flipped by moving the net to the other tie
in M1 and M2. The byte is 0x01 up to release 1.5, 0x02 in 1.5.1 and 0x03
from release 1.6.

Lane count
----------

The first synthesis gave 68,689, 74,584 and 80,436 cells at LANES = 2, 3 and
4 (runs/size.rst), about 10% more once placed. LANES = 2 comes nearest the
planned 50,000 placed cells, so it is set. One 6x6 update then takes 108
cycles, 216 lane cycles as at three lanes. The index unit's target map, the
bank interface's operand registers and the egress queues are each two to six
times their planned size, and they are where area would be taken next.

RTL freeze
----------

The RTL was frozen at commit 39ddc42 (rtl/ tree ba0ac3bf), with LANES = 2
and an outline of 223.830 x 140.400 um (31,426 um2). Release 1.3 lifted the
freeze for clock gating alone and changed the RTL once:

=======  ==============================  ============================================
Commit   Files                           Change and reason
=======  ==============================  ============================================
faefcb1  ldl_sram_256x128.sv,            Each macro's clock passes an ldl_clock_gate
         ldl_sram_256x64.sv,             opened by ``ce_in`` and by ``scan_en``. The
         ldl_sram_256x32.sv              macros drew 17.6 mW at their clock pins on
                                         every edge in release 1.2, while accessed in
                                         1 to 10% of the cycles.
=======  ==============================  ============================================

The register gates come from synthesis and change no RTL. The RTL is frozen
again at commit faefcb1 (rtl/ tree 0e12f50f, ``git rev-parse faefcb1:rtl``).
Release 1.4 lifted the freeze for timing alone, each change to be called for
by a path report; the 937 ps grade closed by constraints, layout and cell
choice, and no RTL changed (runs/speed-1.4.rst). The freeze was declared
again on the same tree, 0e12f50f.

Release 1.5 lifted it for one structural change:

=======  ==============================  ============================================
Commit   Files                           Change and reason
=======  ==============================  ============================================
9f4dd66  ldl_rev_bit.sv (new),           Each bit of the ID's low byte comes from a
         ldl_csr.sv                      tie pair of its own that the layout keeps, so
                                         that a metal-only change can set the
                                         revision. The ID reads 0x4C444C01 as before;
                                         the stitched netlist of release 1.5 is proved
                                         equal to release 1.4's RTL.
=======  ==============================  ============================================

Release 1.5.1 changed no file of rtl/: its change of function was a patch in
eco/ that make applied to a copy. Release 1.6 lifted the freeze for that
function and for two repairs, each called for by a failing test:

=======  ==============================  ============================================
Commit   Files                           Change and reason
=======  ==============================  ============================================
0fe9d76  ldl_csr.sv                      Release 1.5.1's interrupt term (``irq``
                                         follows START_ERR) in the RTL, and the ID's
                                         revision byte 0x03.
0d45fdb  ldl_ingress.sv, ldl_csr.sv,     The ingress takes a start beat only at a
         ldl.sv                          packet boundary and keeps its place through
                                         every stop; the CSRs refuse every tag
                                         stopped since the ingress last took a start
                                         beat (design review G27, G28).
=======  ==============================  ============================================

The freeze is declared again on rtl/ tree b1b699fe (``git rev-parse
HEAD:rtl``). A later RTL change needs a reason from a report, a review or a
failing test.
