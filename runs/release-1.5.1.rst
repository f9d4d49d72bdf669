Release 1.5.1
=============

Release 1.5.1 is a metal-only ECO on release 1.5's routed layout
(runs/eco-1.5.rst). ``irq`` is IRQ_EN and (DONE or ERROR or START_ERR), and
the ID reads 0x4C444C02. The change stands in eco/: the patches of the RTL,
the bench and the reset test, which make applies to a copy, and the ECO file
eco/ldl_1.5.1.eco, which the metal-only stage applies to the base's routed
database. rtl/, tb/ and the flow are release 1.5's, so make rebuilds the base
first. No cell is added, removed, moved or resized; the masks M1 to M4 and
V1 to V3 change.

Record run
----------

``make eco-final eco-views`` at commit a131582 on the record layout of
release 1.5, then ``signoff run signoff/ldl_eco.toml --record`` beside the
base's record run and ``make eco-own-checks``. It ended in ``SIGNOFF PASS
ldl_eco: 31 passed; not applicable: antenna, levels, record``, every own
check of the ECO passed, and it wrote the ``ldl_eco`` rows of
runs/signoff.csv. The ECO's final DEF's SHA-256 begins
``7de3f04e6957c3ae1e52``.

Release run
-----------

The release run of runs/release-1.5.rst: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit c1d25f7 with an empty
build folder. After the base's layout it built the ECO's (final DEF
``7de3f04e6957c3ae1e52``, equal to the record run's) and its views, ran the
ECO's whole sign-off with the release bars beside the base's, and the ECO's
own checks:

::

    SIGNOFF PASS ldl_eco: 32 passed; not applicable: antenna, levels
    own: missed: none; not in signoff/pending: none

Every figure of its report equals the record run's. The frozen check
compared the ECO's layout with the base's final DEF of the same run.

Figures
-------

===========================  =========================================
Figure                       Value
===========================  =========================================
Frozen                       base layers (cells, places, fill), pins,
                             outline and the masks V4, M5, V5, M6, V6
                             and M7 unchanged
ECO goals                    0 cells added, removed, moved and resized;
                             6 nets routed again (at most 6)
Equivalence                  the ECO's netlist equals the patched RTL
                             resynthesized (equiv) and the patched RTL
                             (rtl)
Bench                        the patched bench's 11 runs pass on the
                             patched RTL and on both netlists
Fault                        the new term without START_ERR fails the
                             bench (errors run)
Coverage, mutants            99.2% lines, 97.5% branches; 28 of 30, 17
                             of 20 on the patched RTL
Setup, hold                  +30.0 ps at SS, +7.8 ps at FF, as the base
Power, drop                  45.78 mW; 0.64% on VDD, 0.63% on VSS
Models                       views/eco/ rebuilt equal; views/ldl.lef
                             equal to the ECO's abstract
===========================  =========================================

The ECO's own checks of the same run: equivalence with the patched RTL, the
spares (one used, byte 0x02), Vt mix, floorplan, scan shift, the reset runs
on the patched RTL and the ECO's netlist with the patched reset test, clock
pins, the Liberty models of views/eco/ (within 1.98 ps), port wires and clock
gating.
