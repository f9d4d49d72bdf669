Proof of the reciprocal's multiplier registers
==============================================

The reciprocal of the pivot unit (``u_pivot.u_recip``, module ``ldl_recip``)
holds three multipliers: the seed table's slope times the fraction's offset,
the significand times the seed, and the seed times the error of the
Newton-Raphson step. Synthesis rebuilds each of them, so the sign-off
command's rtl check cannot match their cones with the RTL's and lets their
registers rest on random cycles. This record lists those registers and proves
them cone by cone along two other routes.

Every run below read the final layout of flow commit cecbd6a (stages 1 to 16).
Its final netlist (16_eco.v), DEF and synthesized netlist were copied to
build/equiv-pivot/ before the flow was changed and rerun, and ``scan_en`` was
held at 0 throughout, as in both other checks. Each run used four threads.

Points on random cycles
-----------------------

The rtl check was run alone, with [files] pointed at the copies
(``signoff run ... --only rtl -j 4 --out build/equiv-pivot/rtl``). It passed
in 529 s and reported::

    registers: 14775 of 14827 registers' next states proved equal to the RTL
    random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 52 of 45628 compare points rest on 20000 random
    cycles (u_pivot.u_recip.correction_3[10], u_pivot.u_recip.correction_3[11],
    u_pivot.u_recip.correction_3[12] and 49 more)

The 52 registers in points.txt all lie in ``ldl_recip``. None lies in
``ldl_pivot`` itself, in the refine and round stage (``rounded_4``) or in the
packing (``out_r``).

================  ==============  ===============================================  ======================
Register          Bits left       Cone of the next state                           Cone inputs
================  ==============  ===============================================  ======================
``seed_1``        8:0 (9)         seed table: the 10-bit slope times the 9-bit     ``d[22:8]``, 15 bits
                                  offset, taken from the 16-bit intercept, both
                                  tables indexed by ``d[22:17]``
``error_2``       15:0 (16)       Newton-Raphson error: bits 26:11 of              ``fraction_1``,
                                  ``{1, fraction_1} * seed_1``, a 24 x 16          ``seed_1``, 39 bits
                                  product kept to 27 bits
``correction_3``  32:6 (27)       Newton-Raphson correction: the signed product    ``seed_2``,
                                  of ``{0, seed_2}`` (17 bits) and ``error_2``     ``error_2``, 32 bits
================  ==============  ===============================================  ======================

The second whole sign-off run named 54 points in the same unit on the layout
of route-i. That layout and its points.txt were not kept, so the two lists
could not be compared.

The final-netlist equivalence
-----------------------------

tools/equiv.sh, as ``make equiv-final`` runs it, proved the copied netlist
equal to the RTL in 18 s (exit 0, build/equiv-pivot/eq). Its job leaves the
registers free and compares 1,153 points: the 398 outputs, the 749 macro
inputs and 6 register inputs. It pairs no register, so its report names none
of the 52. They are covered only through the outputs and macro inputs that
they reach, and the search was guided by the stages that synthesis wrote.

Proof by cone
-------------

``make equiv-pivot`` runs tests/equiv/run_pivot.sh on the final netlist, for
every bit of ``seed_1``, ``error_2`` and ``correction_3``:

1. Yosys maps ``ldl_recip`` to single-bit gates and names its flip-flops as
   synthesis names them (``seed_1[3]$_DFF_P_``). The seed tables give x past
   their last entry, and such an x is taken as either value, as the rtl check
   takes it.
2. tests/equiv/cones.py reads the flat netlist with the cell functions of its
   Liberty files, holds ``scan_en`` at 0 and cuts the next-state cone of every
   bit at register outputs in both designs. It fails if a cone of the netlist
   reads a register that the RTL unit does not have.
3. The equivalence tool proves the netlist's cone, built from the layout's own
   cells, equal to the RTL's gates output by output, without synthesis hints
   (tools/equiv_unit.sh).
4. Both cones are written as AIGs and compiled into one C program
   (tests/equiv/aig_to_c.py and exhaust.c), which applies every input
   pattern, 512 at a time, and stops at the first difference. No solver takes
   part in this route.

Each cone reads only registers of the unit. Equal next-state functions for
these registers, together with the registers that the rtl check proves,
therefore make the netlist equal to the RTL from matching start states, which
is the claim of the rtl check for a register.

Plain SAT did not finish on these cones. ABC's ``&cec`` gave no answer within
15 minutes on the correction and error cones, against Yosys's array
multiplier and against its Booth multiplier as the reference, and ``&acec``
found no arithmetic boxes to match and gave no answer within 10 minutes. No
cone has more than 39 inputs, so every pattern can be applied instead.

Results
-------

The run wrote build/equiv-pivot/proof.log. Both routes found every bit of the
three registers equal to the RTL:

================  ====  =============  ==============  ================
Register          Bits  Unit proof     Patterns        Time of patterns
================  ====  =============  ==============  ================
``seed_1``        16    equal, 1.0 s   2^15            under 1 s
``correction_3``  33    equal, 6.5 s   2^32            21 s
``error_2``       16    equal, 1.8 s   2^39            40 min 13 s
================  ====  =============  ==============  ================

::

    cones: gold cone 1817 nets, gate cone 735 nets, 39 inputs (0 read by the netlist alone)
    exhaust: 39 inputs, 16 outputs, 2980 and 4978 ANDs, 2^39 patterns on 4 threads
    exhaust: PASS, all 2^39 patterns agree on 16 outputs in 2413 s
    equiv-pivot: seed, unit proof: 16 registers equal in 2 s
    equiv-pivot: seed, every pattern: 16 registers equal in 7 s
    equiv-pivot: correction, unit proof: 33 registers equal in 8 s
    equiv-pivot: correction, every pattern: 33 registers equal in 35 s
    equiv-pivot: error, unit proof: 16 registers equal in 3 s
    equiv-pivot: error, every pattern: 16 registers equal in 2429 s
    equiv-pivot: PASS

The unit proof times in the table are the equivalence tool's own, and the
times in the script's lines include writing the cones. Each group also spends
about 25 s reading the netlist and compiling its cones, and the whole run took
41 min 55 s, nearly all of it in the 2^39 patterns of ``error_2``.

Planted faults
--------------

``make equiv-pivot-fault`` copies the netlist, changes the first two-input
gate, by name, of the cone of ``correction_3[20]`` to its dual, and passes
only if both routes find the change. It was run on the copy with
``FINAL=build/equiv-pivot/16_eco``, and the same script was run once more for
one bit of each other register:

=====================  ==================================  ==============  ==================================
Cone of                Gate changed                        Unit proof      Patterns
=====================  ==================================  ==============  ==================================
``correction_3[20]``   ``remap11485``, NOR2x1 to NAND2x1   unequal, 4 s    ``correction_3[16]`` differs with
                                                                           ``error_2[1]`` alone set, 13 s
``seed_1[4]``          ``u_pivot.u_recip._2835_``,         unequal, 1 s    ``seed_1[0]`` differs with
                       OR2x2 to AND2x2                                     ``d[10]`` and ``d[13]`` set, 9 s
``error_2[8]``         ``remap11053``, AND2x2 to OR2x2     unequal, 1 s    ``error_2[10]`` differs with
                                                                           ``fraction_1[11]`` alone set, 16 s
=====================  ==================================  ==============  ==================================

::

    exhaust: FAIL, next:u_pivot.u_recip.correction_3[16] differs where these inputs are 1, the others 0:
    exhaust:   reg:u_pivot.u_recip.error_2[1]
    equiv-pivot: correction, unit proof: not equal, after 4 s
    equiv-pivot: correction, every pattern: next:u_pivot.u_recip.correction_3[16] differs, after 13 s
    equiv-pivot: PASS, every route found the planted fault

What stays open
---------------

None of the 52 points is left unproved on this layout. The sign-off command
does not read these proofs, so its rtl check still notes the 52 points, and
still passes.

- The proof holds for ``scan_en`` at 0 only. Shift mode is covered by the
  scan shift run.
- The cut takes the registers that the cones read (``d``, ``fraction_1``,
  ``seed_1``, ``seed_2`` and ``error_2``) as equal in both designs. The rtl
  check proves ``d``, ``fraction_1`` and ``seed_2``, and this proof the rest.

The final layout now comes from stage 17 (flow commit 5c899a3), a second ECO
pass on the same stage 16 database. Its netlist was
proved too, with ``make equiv-pivot FINAL=build/equiv-pivot/17_eco``: both
routes found all 65 bits equal, and the target took 42 min (log in
build/equiv-pivot/stage17.log). The rtl check was not rerun on that layout,
so its list of points there is not known.

Release 1.2 rebuilt the layout from placement, so the proof was run again on
its final netlists (runs/release-1.2.rst). On the netlist of commit 43cb8cb
both routes found all 65 bits equal (49 min, nearly all in the 2^39 patterns
of ``error_2``), and ``make equiv-pivot-fault`` found the planted gate by both
routes. On the released netlist of commit 8180657 the proof passed
again in 47 min 17 s, and the planted fault was found by both routes.

The clock-gated layout on main (record run at commit a6a8550, runs/power-1.3.rst)
was proved again with ``make equiv-pivot`` on its final netlist: the unit
proofs and the proofs over every pattern found all 65 bits equal (16 seed, 33
correction and 16 error registers), in 36 min, nearly all in the patterns of
``error_2``. ``make equiv-pivot-fault`` on the same netlist found the planted
gate by every route. The record run's rtl check left 53 points on random
cycles: the 52 reciprocal points that this proof covers, and
``u_pivot.issue_valid``, which it does not cover. That point rests on the
random runs alone, though sign-off's equiv check, which compares with the
synthesized netlist, passed.

The released layout of 1.3 (commit fc50560, runs/release-1.3.rst), whose tree
stage and port stage changed after a6a8550, was proved again with ``make
equiv-pivot`` on its final netlist: all 65 bits equal by unit proof and by
every pattern (16 seed, 33 correction and 16 error registers), in 43 min
27 s. ``make equiv-pivot-fault`` on the same netlist found the planted gate by
every route in 45 s. The release run's rtl check left only the 52 reciprocal
points on random cycles; ``u_pivot.issue_valid`` was proved there.

Release 1.4 closes the block at 937 ps with a new layout (runs/speed-1.4.rst).
On the final netlist of its record run (commit 23493be, the layout of ``make
final`` at commit 0a0a1bc) ``make equiv-pivot`` found all 65 bits equal by
unit proof and by every pattern (16 seed, 33 correction and 16 error
registers), in about 52 min, 50 of them in the 2^39 patterns of ``error_2``.
``make equiv-pivot-fault`` on the same netlist changed remap11950 from an
XOR2 to an XNOR2 in a copy and found the fault by both routes: the unit proof
said not equal after 4 s, and the run over every pattern found
``correction_3[4]`` differing after 24 s. The record run's rtl check left the
same 52 reciprocal points on random cycles and no other.

Release 1.5 adds spare and revision cells and a new layout (runs/eco-1.5.rst).
On the final netlist of its record run (the layout of ``make final`` at commit
c05ef40) ``make equiv-pivot`` at three threads found all 65 bits equal by unit
proof and by every pattern (16 seed, 33 correction and 16 error registers),
in 56 min 21 s, 54 of them in the patterns of ``error_2``, beside the release
run. The fault run was not repeated on this netlist. The record and release
runs' rtl check left 53 points on random cycles: the 52 reciprocal points and
``u_pivot.issue_valid``, which this proof does not cover, as on the
clock-gated layout of a6a8550. That point rests on the 64 random runs, which
found no difference, while sign-off's equiv check, which compares with the
synthesized netlist register by register, proved it.
