Release 1.1
===========

Release 1.1 is release 1.0 (commit d2f2990) with the port ECO of
runs/eco-1.1.rst: the RTL (hash ``00c1c84f4048``, frozen at 39ddc42,
LANES = 2), the outline, the pins and the abstract are 1.0's; the layout,
the timing models and the clock arrivals in the hand-off constraints changed.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on commit 51c9713, in the working
checkout, whose build folder held the runs of runs/eco-1.1.rst. Every stage
key matched, so the flow was not run again; the views, the whole sign-off run
and the own checks ran, in 48 min 0 s. It wrote runs/signoff.csv::

    figures: bench_lanes=2 bench_update_cycles=108 synth_cells=68563 die_area_um2=31426
             core_area_um2=31426 cell_area_um2=11690 wire_length_um=8.3289e+05 power_mw=73.452
             period_ns=1.072 setup_slack_ns=0.044816 hold_slack_ns=0.009809
             timed_endpoints=76391 exceptions=5 excepted_endpoints=8 max_delays_ns=1.072
             update_fma_cycles=216
    SIGNOFF PASS ldl: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the own checks ended with ``own: missed: none; not in signoff/pending:
none``. The final DEF's SHA-256 begins ``4955999972115129f4fa``; the
``17_eco`` DEF, the last stage of the 1.0 flow, begins ``9f17aee0c7864871``,
as in the release 1.0 run. The picture, the congestion map, the pin order and
the Vt-mix report were drawn from this run's final layout and name its
commit.

Figures of the record run
-------------------------

================================  ===========================  ===========================
Figure                            Release 1.0                  Release 1.1 (record run)
================================  ===========================  ===========================
Setup, func SS                    +30.0 ps                     +44.8 ps
Hold, FF, both modes              +10.4 ps                     +9.8 ps
Hold, SS and TT                   not recorded here            +16.7 and +14.8 ps
Slew, load                        no pin over                  no pin over; worst slew
                                                               309 ps at SS (limit 320)
Drop, VDD / VSS                   2.87% / 1.56%                2.87% / 1.56%
Power at the workload             73.5 mW                      73.5 mW
Cells in the final layout         79,907                       79,658
Cell area                         11,709 um2                   11,690 um2
Wire length                       833,170 um                   832,890 um
Vt mix, SLVT / RVT                2.8% / 90.7%                 2.8% / 90.7%
Largest port wire (sign-off SS)   18.18 fF                     4.90 fF
Model against block, driven       7.8 ps (of 17 ports)         2.44 ps (of 28 ports)
Own checks                        views missed                 all passed
================================  ===========================  ===========================

Own checks of the record run
----------------------------

==============  ======  ==================================================
Check           Result  Note
==============  ======  ==================================================
equiv_final     pass    final netlist equal to the RTL
vt_mix          pass    SLVT 2.8%, RVT 90.7%
floorplan       pass    outline, macros, pins, regions, chains, layers
scan_shift      pass    eight chains flushed
reset_rtl       pass    no control output unknown after reset
reset_netlist   pass    the same on the final netlist
pivot_loop      pass    11 cycles
clock_tree      pass    insertion and skew at TT
views           pass    28 ports within 2.44 ps at SS and FF, driven and
                        from an ideal edge; planted arc caught
port_wires      pass    largest 4.90 fF (s_axis_tvalid); planted 20 fF
                        caught
==============  ======  ==================================================

Cone equivalence
----------------

``make equiv-pivot`` on the final netlist of 51c9713 (``build/flow/19_eco.v``),
run beside the record run at four threads, took 49 min 32 s::

    equiv-pivot: seed, unit proof: 16 registers equal in 3 s
    equiv-pivot: seed, every pattern: 16 registers equal in 11 s
    equiv-pivot: correction, unit proof: 33 registers equal in 12 s
    equiv-pivot: correction, every pattern: 33 registers equal in 45 s
    equiv-pivot: error, unit proof: 16 registers equal in 4 s
    equiv-pivot: error, every pattern: 16 registers equal in 2849 s
    equiv-pivot: PASS

So the 52 compare points that the sign-off rtl check leaves on random cycles
are proved on the 1.1 netlist as well. ``make equiv-pivot-fault`` was not run
again; it ran on the 1.0 netlists (runs/equiv-pivot.rst).

Release run
-----------

Release 1.1 is commit 122ce65. ``make signoff SIGNOFF_FLAGS=--release`` ran
in a fresh clone of that commit, with an empty build folder of its own, and
took 58 min 11 s: synthesis, the flow to GDS with the three timing ECO rounds
and the port ECO, the views, the whole sign-off run and the own checks::

    figures: bench_lanes=2 bench_update_cycles=108 synth_cells=68563 die_area_um2=31426
             core_area_um2=31426 cell_area_um2=11690 wire_length_um=8.3289e+05 power_mw=73.452
             period_ns=1.072 setup_slack_ns=0.044816 hold_slack_ns=0.009809
             timed_endpoints=76391 exceptions=5 excepted_endpoints=8 max_delays_ns=1.072
             update_fma_cycles=216
    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults

All ten own checks passed (``own: missed: none; not in signoff/pending:
none``), with the figures of the record run: views 28 ports within 3 ps at SS
and FF with the planted arc caught, port wires at most 4.90 fF with the
planted 20 fF caught. The drop was 2.87% on VDD and 1.56% on VSS, and no pin
was over a slew or load limit (worst slew 309 ps at SS on ``_10923_/A``).

The final DEF's SHA-256 begins ``4955999972115129f4fa`` and the ``17_eco``
DEF's ``9f17aee0c7864871``, as in the record run, so the release run rebuilt
the layout from which the picture, the congestion map, the pin order and the
Vt-mix report were drawn. After the run the clone showed no change in git, so
the views that ``make views`` wrote equal the committed ones. Later commits
change documents only.
