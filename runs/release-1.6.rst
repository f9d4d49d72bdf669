Release 1.6
===========

Release 1.6 is a new layout of the 937 ps block. The RTL takes release
1.5.1's function (``irq`` also follows START_ERR) and two repairs of the
ingress after a stop: a start beat is taken only at a packet boundary, and
START is refused for every tag stopped since the ingress last took a start
beat (design review G27, G28). The tree stage puts one BUFx4 at each clock pin
(G29, runs/clocks-1.6.rst) and opens the lane strip while the trees are built
(G31). The ID reads 0x4C444C03 (rtl/ tree ``b1b699fe``, LANES = 2). The
outline, the pins and the abstract are release 1.5's.

Runs
----

``base-1.5``
    ``make final`` of commit 0c0424d in an empty build folder, to time the
    release 1.5 layout again (runs/clocks-1.6.rst). Its final DEF equals the
    record run of 1.5.
``trial-1.6``
    ``make final`` and ``make views`` of commit 5b8d386, then ``make signoff
    SIGNOFF_FLAGS=--record`` in the working checkout. It ended in ``SIGNOFF
    FAIL ldl: 27 passed; failed: lock, clocks``. The lock failed because
    tb/run_bench.sh, a locked file, had been edited; it was restored to the
    locked form. The clocks check failed on port skew, 54.1 ps at SS against
    46.9 ps, with 64 of 764 port registers over, all of them descriptor
    input registers early against the mean (design review G31). The own
    check clock_gating failed on three new ungated groups without a row
    (the stopped-tag flags, the ingress's boundary flag and start-beat
    count), which now have their rows in scripts/clock_gating_ungated.tsv.
``clocks-1.6``
    ``signoff run --only clocks`` on ``make final`` of commit 28a3476 (the
    strip opened for the tree build), in a folder of its own: port skew 37.2
    ps at SS, 0 of 760 port registers over.
``record-1.6``
    ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
    7893dd9, with an empty build folder of its own (a link to a new folder
    under /var/cache), an empty ``HOME`` and no flow run in that clone
    before it. It ran synthesis, the whole flow at 937 ps, the views, the
    whole sign-off run and the project's own checks in 68 min 20 s, wrote
    runs/signoff.csv (committed as 9611410), and changed no other file of
    the clone: the views that it wrote equal the committed ones. Its final
    DEF equals the working build's (SHA-256 begins ``71fb2847d65e8e124ff3``).

::

    SIGNOFF PASS ldl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own: missed: none; not in signoff/pending: none

``release-1.6``
    ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
    9611410, which holds the recorded runs/signoff.csv, with an empty build
    folder of its own, an empty ``HOME`` and no flow run in that clone before
    it. It rebuilt the same final DEF (``71fb2847d65e8e124ff3``), ran the
    whole sign-off run with the release bars and the own checks in 72 min 31
    s, and changed no file of the clone.

::

    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    own: missed: none; not in signoff/pending: none

Every figure of its report equals the record run's, the RTL simulation's
run time aside.

Figures
-------

From the report of record-1.6 (runs/signoff.csv holds the recorded ones):

===========================  =========================================
Figure                       Value
===========================  =========================================
period_ns                    0.937 (clk_cfg 1.874)
Setup, func SS               +25.1 ps, ``s_axis_tdata[45]`` into the
                             ingress state register
Setup, func TT and FF        +134.0 ps and +186.6 ps
Setup, shift                 +7,218 ps at SS
Hold, func and shift FF      +8.7 ps, the control's write data into the
                             index SRAM
Port skew, func              37.2 ps at SS (limit 46.9 ps), 0 of 760
                             port registers over
Clock skew                   115.8 ps
Register clock pins, TT      28.8 ps at most (limit 60 ps)
Clock arrival, sign-off      ``clk_core`` 371.1 ps and ``clk_cfg``
mean                         377.6 ps at SS, 213.8 and 205.4 ps at FF
Power at the workload        46.48 mW at 1,066.5 MHz (TT)
Static drop                  0.64% on VDD, 0.56% on VSS
Cells                        49,789 synthesized, 62,085 placed with 882
                             spare and tie cells; 10,836 um2
Coverage, mutants            99.2% lines, 97.6% branches; 28 of 30, 17
                             of 20
Bench, gatesim               12 runs on the RTL, the synthesized and the
                             final netlist
===========================  =========================================

The own checks of the same run: equivalence of the final netlist with the
RTL, Vt mix (SLVT 4.3%, RVT 86.0%), floorplan, scan shift through the 8
chains (2,100, six of 2,101, 376 flops), the reset runs on the RTL and the
netlist, the pivot loop (11 cycles), clock pins (53.7 ps at TT at most), the
Liberty models (28 ports within 1.85 ps driven and 0.96 ps from an ideal
edge), port wires (3.80 fF at most), clock gating (80.6% with the spare flops
counted as ungated, 81.1% without), the period and the spares (every site
within 23.1 um of each kind, revision byte 0x03).

Against release 1.5
-------------------

=================================  ==================  ==================
Figure                             Release 1.5         Release 1.6
=================================  ==================  ==================
Setup, func SS                     +30.0 ps            +25.1 ps
Hold, FF                           +7.8 ps             +8.7 ps
Port skew, func SS                 36.2 ps             37.2 ps
Clock skew, sign-off               88.1 ps             115.8 ps
Mean arrival of clk_core, SS       401.7 ps            371.1 ps
Mean arrival of clk_cfg, SS        409.9 ps            377.6 ps
Clock pins' first cells, SS        42.6 / 2.2 ps       2.3 / 2.4 ps
                                   (core / cfg)        (core / cfg)
Power                              45.78 mW            46.48 mW
Static drop, VDD / VSS             0.64% / 0.63%       0.64% / 0.56%
Cells placed                       58,652              62,085
Hold buffers on port paths         1,048               2,032
Scan shift hold buffers            136                 103
Trial global route overflow        2,815 gcells by     4,233 gcells by
                                   3,136 tracks        4,818 tracks
=================================  ==================  ==================

The first-cell arrivals come from ``make clock-crossing`` on the flow's
extraction, the hold and repair counts from ``make repair-cells``, and the
rest from the sign-off reports of the record run of 1.5 and of record-1.6.

The stopped-tag flags add 256 flops on ``clk_cfg``, which synthesis leaves
without a clock gate like the other CSRs. The power rose by 0.70 mW;
``make power-breakdown`` was not run on this layout, so the rise is not split
by cell class. The descriptor input registers sit later against
the mean arrival on the new tree, so their inputs took 1,689 hold buffers
where release 1.5 had 742; an earlier tap for their gate copies is the trade
of design review G22, not taken. The trial global route from scratch
(``make congestion-compare``) overflows more than release 1.5's; the routed
layout has no violation.

Not run
-------

``make equiv-pivot``, which proves the 52 reciprocal points that the rtl check
leaves to random runs, was not run on the 1.6 netlist; its last proof is on
release 1.5's (runs/equiv-pivot.rst). The figures that rest on the SRAM
macros' typical-only views and on the specification's macro powers are
estimates.
