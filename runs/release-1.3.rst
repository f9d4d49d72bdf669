Release 1.3
===========

Release 1.3 gates the clocks of the block's enabled registers and of its
seven SRAM macros (runs/power-1.3.rst). The RTL changed in the SRAM wrappers
only (frozen at faefcb1, rtl/ tree ``0e12f50f``, LANES = 2); synthesis and
the whole layout were run again. The outline, the pins and the abstract are
1.2's.

Record run
----------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` at commit
8599f79 in the working checkout, on the layout that ``make final`` built
there. It ended in SIGNOFF FAIL with 28 checks passed, because nothing failed
any more under the three rows of signoff/pending (clock pin slew at TT in two
modes, and the own check port_wires); those rows were then removed. It wrote
runs/signoff.csv, committed with the empty signoff/pending as fc50560. The
final DEF's SHA-256 begins ``b050362390b0b4d130c4``. The picture, the pin
order and the Vt-mix report were drawn from this layout and name commit
fc50560.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a clean clone of
commit fc50560 beside the working checkout, with an empty build folder of its
own. It ran synthesis and the whole flow, found the final DEF's SHA-256 equal
to the record run's, wrote the views, ran the whole sign-off with the release
bars and the project's own checks, in 44 min 0 s:

::

    SIGNOFF PASS ldl: 30 passed; not applicable: frozen, antenna, levels, faults
    own: missed: none; not in signoff/pending: none

Every figure of its report equals the record run's but the RTL simulation's
run time (24.3 s against 21.0 s). signoff/pending is empty, and the clone
showed no git change after the run. A first release run, in a clone placed
where the specification's lock could not be found, gave ``lock`` as not
applicable and was stopped before its end; it counts for nothing.

Figures
-------

================================  ===========================  ===========================
Figure                            Release 1.2                  Release 1.3
================================  ===========================  ===========================
Setup, func SS                    +36.9 ps                     +34.4 ps
Hold, FF, both modes              +5.2 ps                      +8.3 ps
Hold, SS and TT                   +13.6 and +13.0 ps           +20.7 and +15.5 ps
Clock pin slew at TT              54.6 ps                      44.7 ps (limit 60)
Clock skew (sign-off)             \-                           77.7 ps
Drop, VDD / VSS                   1.99% / 1.50%                1.73% / 1.30%
Power at the workload             73.17 mW                     43.40 mW
Clock power                       8.14 mW                      6.14 mW
Flops behind a clock gate         578 (3.9%)                   12,232 (82.5%)
Synthesized cells                 68,563                       48,507
Cells in the final layout         76,851                       58,188
Cell area                         11,462 um2                   10,436 um2
Wire length                       842,157 um                   855,880 um
Vt mix, SLVT / RVT                1.0% / 94.3%                 1.8% / 91.1%
Hold buffers (scan shift)         891 (36)                     1,808 (164)
Largest port wire (sign-off SS)   4.93 fF (s_axis_tvalid)      3.89 fF (s_axis_tvalid)
Model against block               2.23 ps driven, 0.98 ideal   2.35 ps driven, 1.15 ideal
Own checks                        all passed                   all passed
================================  ===========================  ===========================

The power, the drop and every timing figure at the SRAM pins rest on the
typical-only SRAM views and the specification's macro powers, and are
estimates. The pins, their layers and the outline are unchanged:
views/ldl.lef is byte-equal to 1.2's (``git diff 3529b03 fc50560 --
views/ldl.lef`` is empty), and views/ldl_pins.rst differs from 1.2's only in
the two lines that name the commit.

Reciprocal proof
----------------

``make equiv-pivot`` on the final netlist of this layout, in the working
checkout: PASS in 43 min 27 s, with seed 16, correction 33 and error 16
registers equal by unit proof and by every pattern. ``make
equiv-pivot-fault`` found the planted fault by both routes (45 s). The rtl
check of the release run left only the 52 reciprocal points on random cycles.

Open
----

None of these fails a check; each is listed in doc/design_review.rst.

- The lane gates' own clock pins see up to 154 ps at TT behind a leaf buffer
  of the main tree outside the lane strip (G15).
- A trial global route from scratch of this layout (``make
  congestion-compare``, after the release run) overflows 2,547 gcells by
  2,711 tracks on the die and 999 gcells east of bank 3 (release 1.2: 1,822
  gcells, 2,551 tracks); the detailed route is clean.
