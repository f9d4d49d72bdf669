Release 1.2
===========

Release 1.2 rebuilds the layout of release 1.1 (commit 122ce65) from placement
on with the stages of runs/recovery-1.2.rst. The RTL (hash ``00c1c84f4048``,
frozen at 39ddc42, LANES = 2), the synthesis, the outline, the pins and the
abstract are 1.1's; the layout, the timing models and the clock arrivals in
the hand-off constraints changed.

Record run
----------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` at commit
8180657 in the working checkout, on the layout that ``make final`` built
there (28 min). It wrote runs/signoff.csv, committed as 3529b03::

    SIGNOFF PASS ldl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final DEF's SHA-256 begins ``aeda922569f787aa4621``. The picture, the congestion
map, the pin order and the Vt-mix report were drawn from this layout and name
commit 8180657.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a clean clone of
commit 3529b03, with a build folder of its own. The clone's flow had been run
by ``make final`` from the same committed stage inputs at 8180657 before the
record commit was pulled, and the release run found every stage key equal:
its final DEF has the same SHA-256 as the record run's. It then wrote the
views, ran the whole sign-off with the release bars and the project's own
checks (34 min 21 s):

::

    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults
    own: missed: none; not in signoff/pending: none

signoff/pending is empty, and the clone showed no git change after the run.

Figures
-------

================================  ===========================  ===========================
Figure                            Release 1.1                  Release 1.2
================================  ===========================  ===========================
Setup, func SS                    +44.8 ps                     +36.9 ps
Hold, FF, both modes              +9.8 ps                      +5.2 ps
Hold, SS and TT                   +16.7 and +14.8 ps           +13.6 and +13.0 ps
Clock pin slew at TT              54.1 ps                      54.6 ps (limit 60)
Drop, VDD / VSS                   2.87% / 1.56%                1.99% / 1.50%
Power at the workload             73.45 mW                     73.17 mW
Clock power                       8.13 mW                      8.14 mW
Cells in the final layout         79,658                       76,851
Cell area                         11,690 um2                   11,462 um2
Wire length                       832,890 um                   842,157 um
Vt mix, SLVT / RVT                2.8% / 90.7%                 1.0% / 94.3%
Hold buffers (scan shift)         3,760 (2,011)                891 (36)
Largest port wire (sign-off SS)   4.90 fF                      4.93 fF (s_axis_tvalid)
Model against block               2.44 ps driven, 1.02 ideal   2.23 ps driven, 0.98 ideal
Own checks                        all passed                   all passed
================================  ===========================  ===========================

The pins, their layers and the outline are unchanged: views/ldl.lef is
byte-equal to 1.1's, and ``git diff 30b20f8 -- views/ldl_pins.rst`` shows only
the two lines that name the commit.

Reciprocal proof
----------------

``make equiv-pivot`` on the final netlist of 8180657: PASS in 47 min 17 s, with seed 16, correction 33 and error 16 registers equal by unit proof and by every pattern. On the final
netlist of 43cb8cb it passed in 49 min (seed 16, correction 33 and error 16
registers equal by unit proof and by every pattern). ``make
equiv-pivot-fault`` found the planted fault by both routes on both netlists
(under 1 min each).
