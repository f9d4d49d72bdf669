Closure of the routed layout
============================

The second whole sign-off run of the first route (route-i, commit 8336071)
left three real misses: static drop, three slew pins and one gate-level run.
Its hold slack was +2.3 ps. This record covers the runs that closed them.
The RTL did not change (RTL hash ``00c1c84f4048``, LANES = 2), and the outline
is the frozen 223.830 x 140.400 um. The drop has its own record
(runs/ir-1.rst), and so has the gate-level run (runs/gatesim-1.rst).

Runs
----

Each run went from synthesis to the ECO with the make flow, at 6 or 8
threads. Setup and hold below are the flow's own figures on its own
extraction (setup at SS, hold at FF), and sign-off's where a sign-off run was
made.

=========  ========================================  ==============  =============  ===============================
Run        Change                                    Global route    Final (own)    Sign-off
=========  ========================================  ==============  =============  ===============================
closure-a  grid of runs/ir-1.rst; hold to 10 ps at   -30.4 / +10.0   -6.1 / +10.8   setup +0.7, hold +10.3, drop
           the tree and global route; ECO repairs                                   2.42%, two slew pins at 0.323
           hold after sizing clock buffers                                          and 0.320 ns (commit cecbd6a)
closure-b  hold repaired at global route alone       -222 / +9.4     fill -71.2     not run
closure-c  ECO takes surplus hold buffers off        as closure-a    +30.8 / +10.8  not run; no pin over a slew
           failing setup paths; ECO hold margin                                     limit after a second ECO round
           7 ps; second ECO round
closure-d  both descriptor stages held at the        stopped         not reached    not run
           band's west and east edges                (congestion)
closure-e  only the second stage at the east edge    -97.3 / +6.6    not reached    not run
closure-f  as closure-c with the port buffers held   -113.8 / +10.7  +23.3 / +10.6  setup +30.0, hold +10.4, drop
           at their pins (commit 4fc94be)                                           2.87%, no slew pin
closure-g  as closure-f with the port buffers kept   not read        +10.1 / +10.2  not run; one pin at 391 ps
           from removal
=========  ========================================  ==============  =============  ===============================

Slew
----

The last slew misses of closure-a were the desc_out nets of bits 155 and 35::

    slew/func/SS: 2 pins over; worst output8274/A 0.3232 ns (at most 0.32), output8397/A 0.3204 ns

Both descriptor stages had been placed 50 to 150 um from the east pins, so
each desc_out net crossed the bank wall. The first ECO round's slew repair
inserted a BUFx3 at x = 148 um, west of bank 3, and left 63 um of wire to the
output buffer, which stood 13 um inside the east edge. The repair sized it
from an estimate of that wire, and the router laid it with 34 fF, three times
the estimate. The ECO then ended without looking again.

Holding the stages at the band's edges was the first fix tried (closure-d and
closure-e). It confined the 288 crossing nets to the band, where over the
bank wall M6 is the only horizontal layer and global route keeps 75% of its
449 free tracks, and global routing stopped on congestion at the foot of the
wall. Spread over the die, as before, the crossing nets route. So the regions
were dropped, and the ECO now runs twice (stages 16_eco and 17_eco): the
second round judges slew on the wires extracted after the first and splits
such a net east of the bank. In closure-f the first round fixed 81 of 82 pins
over a limit and the second the last, and sign-off found none.

Port buffers
------------

The port buffers stood at their pins after the repair stage, but 505 of 796
stood more than 5 um away after detailed placement, up to 70 um: the lane
strip is closed to cells outside its group, so buffers at south pins were
pushed out of it, and placement improvement moves a buffer between a pin and
its driver at no cost in wire length. Buffers whose pin lies in the strip now
join its group, and every port buffer stands firm while placement is
improved. None then stands more than 2.1 um from its pin. Timing repair
still removes some port buffers; that of ``s_axis_tvalid`` leaves 13.1 fF of
port wire, which the Liberty models can hold only as a pin capacitance
(runs/views-1.rst). Keeping the port buffers from removal (closure-g) cost
setup on that high-fanout input and left port buffers displaced again, and
was not adopted.

Hold
----

The ECO of route-i sized 28 clock buffers after it had judged hold, and hold
fell from +10.0 to +2.6 ps. The ECO now repairs setup and hold after the
clock buffers change size, hold is repaired to 10 ps at the tree and at
global route, and to 7 ps in the ECO. The tree stage's estimate put some
ingress registers 15 ps later against the reference than the routed tree
did, so its hold buffers on the ingress inputs were surplus: closure-a's
ingress paths missed setup by 6 ps with 40 ps of hold slack behind five
buffers. The ECO takes the buffer with the most hold slack behind it off each
path that misses setup by less than a 10 ps guard, one at a time. Repairing
hold at global route alone (closure-b) inserted 1,720 buffers there and lost
222 ps of setup.

Sign-off of closure-f
---------------------

``signoff run signoff/ldl.toml -j 4`` on the layout of commit 4fc94be, with
the pending rows of route-i still listed, took 37 minutes::

    figures: synth_cells=68563 die_area_um2=31426 cell_area_um2=11709 wire_length_um=8.3317e+05
             power_mw=73.493 period_ns=1.072 setup_slack_ns=0.030049 hold_slack_ns=0.010366
    SIGNOFF FAIL ldl (not signed off): 26 passed; failed: gatesim, ir, electrical, record

gatesim, ir and electrical failed only because their route-i pending rows
found nothing to fail (``nothing fails under the pending row ... remove the
row``), and record because the wire length moved 5.3% from the recorded
880,079 um. Slack passed in all 36 items: setup +30.0 ps at func SS, hold
+10.4 ps at FF in both modes. The drop was 2.87% on VDD and 1.56% on VSS,
within the limit but close to it, at ``clkbuf_leaf_393_clk_core`` (148.0,
57.0) um, where the rails end at bank 3's west edge. The rtl check noted 52
of 45,628 compare points on random cycles, all in the reciprocal's
``correction_3`` registers. The project's own checks all passed on this
layout.

========================  ===============  ===============
Figure                    route-i          closure-f
========================  ===============  ===============
Setup, func SS            +23.9 ps         +30.0 ps
Hold, FF                  +2.3 ps          +10.4 ps
VDD drop                  5.04%            2.87%
Slew pins over 0.32 ns    3                0
Gate-level runs failing   1                0
Power at the workload     74.1 mW          73.5 mW
Wire length               880,079 um       833,170 um
========================  ===============  ===============
