Release 1.5
===========

Release 1.5 adds spare cells and metal-programmable revision bits to the
base layers of the 937 ps block and closes the layout again
(runs/eco-1.5.rst). The RTL changes once, structurally: the ID's low byte
comes from tie-cell pairs (rtl/ tree ``fcf3fd23``, LANES = 2), and the ID
still reads 0x4C444C01. The outline, the pins and the abstract are release
1.4's.

Record run
----------

``make final`` and ``make views`` at commit c05ef40, ``make eco-final
eco-views`` at commit a131582, then ``signoff run signoff/ldl.toml --record``
beside the ECO's own record run, about 55 minutes at 4 threads each, and
``make own-checks``. It ended in ``SIGNOFF PASS ldl: 29 passed; not
applicable: frozen, antenna, levels, faults, record``, every own check
passed, and it wrote runs/signoff.csv, committed as c1d25f7. The final
DEF's SHA-256 begins ``4fccf36294e925e5f16c``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit c1d25f7
beside the working checkout, with an empty build folder of its own (a link
to a new folder under /var/cache), an empty ``HOME`` and no flow run in that
clone before it. It ran synthesis and the whole flow at 937 ps, found the
final DEF's SHA-256 equal to the record run's (``4fccf36294e925e5f16c``),
built the views of the base and of the ECO, ran both whole sign-off runs with
the release bars side by side and the project's own checks of both layouts,
in 70 min 5 s. This record gives the base's verdict; runs/release-1.5.1.rst
gives the ECO's from the same run.

::

    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults
    own: missed: none; not in signoff/pending: none

Every figure of its report equals the record run's. signoff/pending is
empty, and the clone showed no git change after the run: the views that it
wrote equal the committed ones.

Figures
-------

From the release run's report (runs/signoff.csv holds the recorded ones):

===========================  =========================================
Figure                       Value
===========================  =========================================
period_ns                    0.937 (clk_cfg 1.874)
Setup, func SS               +30.0 ps, core reset synchronizer to a
                             clock gate of the index unit
Setup, func TT and FF        +145.1 ps and +193.2 ps
Setup, shift                 +7,204 ps at SS
Hold, func and shift FF      +7.8 ps, bank 0's read register into the
                             bank interface
Port skew, func              36.2 ps at SS (limit 46.9 ps), 0 of 761
                             port registers over
Clock skew                   88.1 ps
Register clock pins, TT      37.2 ps at most (limit 60 ps)
Power at the workload        45.78 mW at 1,066.5 MHz (TT), of which
                             22.5 mW the specification's macro power
Static drop                  0.64% on VDD, 0.63% on VSS
Cells                        48,596 synthesized, 58,652 placed with 882
                             spare and tie cells; 10,476 um2
Coverage, mutants            99.2% lines, 97.5% branches; 28 of 30, 17
                             of 20
===========================  =========================================

The own checks of the same run: equivalence of the final netlist with the
RTL, Vt mix (SLVT 3.0%, RVT 88.3%), floorplan, scan shift through the 8
chains, the reset runs on the RTL and the netlist, the pivot loop (11
cycles), clock pins (46.4 ps at TT at most), the Liberty models (within 1.98
ps), port wires (3.89 fF at most), clock gating (82.0%), the period and the
spares (every site within 23.1 um of each kind, revision byte 0x01).

Release 1.5 is commit c1d25f7; its ``make signoff`` builds release 1.5.1 on
it too. The later commits on main change records and documents only.
