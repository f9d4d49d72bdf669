Release 1.4
===========

Release 1.4 closes the block at 937 ps, the 1,066.5 MHz speed grade
(runs/speed-1.4.rst). The RTL is unchanged (rtl/ tree ``0e12f50f``, LANES =
2); the constraints, synthesis and the whole layout were run again. The
outline, the pins and the abstract are release 1.3's.

Record run
----------

``make final`` at commit 0a0a1bc, ``make views`` (committed as 23493be), then
``make signoff-run SIGNOFF_FLAGS=--record`` and ``make own-checks`` at commit
23493be in the working checkout, about 56 minutes at 4 threads beside other
runs. It ended in ``SIGNOFF PASS ldl: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, every own check passed, and it wrote
runs/signoff.csv, committed with the picture, the pin order and the Vt-mix
report as 4ee5241. The final DEF's SHA-256 begins ``e11bb200adc5791552a0``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a clean clone of
commit 4ee5241 beside the working checkout, with an empty build folder of its
own (a link to a new folder under /var/cache) and no flow run in that clone
before it. It ran synthesis and the whole flow at 937 ps, found the final
DEF's SHA-256 equal to the record run's (``e11bb200adc5791552a0``), wrote the
views, ran the whole sign-off with the release bars and the project's own
checks, in 62 min 39 s:

::

    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults
    own: missed: none; not in signoff/pending: none

Every figure of its report equals the record run's but the RTL simulation's
run time (27.9 s against 29.5 s). signoff/pending is empty, and the clone
showed no git change after the run: the views that it wrote equal the
committed ones.

Figures
-------

From the release run's report (runs/signoff.csv holds the recorded ones):

===========================  =========================================
Figure                       Value
===========================  =========================================
period_ns                    0.937 (clk_cfg 1.874)
Setup, func SS               +26.9 ps, s_axis_tvalid to u_ingress.state[0]
Setup, func TT and FF        +130.7 ps and +183.8 ps
Setup, shift                 +7,201 ps at SS
Hold, func and shift FF      +8.7 ps, inside lane 0's tag pipeline
Port skew, func              29.9 ps at SS (limit 46.9 ps), 0 of 761
                             port registers over
Clock skew                   135.6 ps
Register clock pins, TT      28.3 ps at most (limit 60 ps)
Power at the workload        45.88 mW at 1,066.5 MHz (TT), of which
                             22.5 mW the specification's macro power
Static drop                  0.53% on VDD, 0.57% on VSS
Cells                        48,576 synthesized, 57,939 in the layout
Cell area                    10,447 um2 (57.1% with the macros)
Wire                         859,683 um, 823,388 vias
Coverage                     99.2% lines, 97.5% branches
Mutants                      28 of 30, 17 of 20 (control)
Bench                        11 runs at 0.937 ns, 216 lane cycles a
                             6x6 update
===========================  =========================================

The SRAM macros have typical timing views and no power model, so the
figures that rest on them are estimates.
