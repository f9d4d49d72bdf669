Gate-level minimum-reset run
============================

The gate-level check of sign-off runs every bench run on the synthesized
netlist and on the final netlist, from three random starts and from all ones.
On the final layout of commit 37e0bd6 one item failed, the same way from every
start. Run gatesim-1a repeated the check on copies of that layout's netlists
with the bench of the same commit. Run gatesim-1b repeated it with the
corrected bench, together with the bench, coverage and mutant checks. Both
read the same final DEF (MD5 ``854bb073``).

Failure
-------

Run gatesim-1a reported::

    OPEN  gatesim      21 of 22 items passed, 494 s
            fail final/test=minreset,seed=18,sweep=start: fails from seed1, seed2, seed3,
            ones: BENCH FAIL: descriptor corrupted near a core reset [core cycle 47]

The log of the first start goes on well past the descriptor pipe::

    BENCH FAIL: descriptor corrupted near a core reset [core cycle 47]
    BENCH FAIL: desc_out_valid high without a descriptor two cycles earlier [core cycle 48]
    BENCH FAIL: s_axis_tready high while the ingress is idle (a beat of idle traffic was taken) [core cycle 59]
    BENCH FAIL: s_axil_bvalid high with no write outstanding [core cycle 59]
    ...
    BENCH FAIL: stopping after 30 failed checks

Failures in the ingress, the CSRs and the descriptor pipe within a few cycles
of each other point to state lost across the whole block, not to one race
in one unit.

Diagnosis
---------

The test starts with 200 cycles of random traffic on every input, and for
the core and the combined resets this traffic also drove ``scan_en``. In the
RTL and in the synthesized netlist ``scan_en`` reaches only the test enables of
the two descriptor clock gates and the SRAM enables, so a high ``scan_en``
just opens both gates. The bench therefore relaxed its descriptor check for
four cycles from each high cycle, and those relaxed checks print "near a
core reset" although no reset is near. In the final netlist ``scan_en`` also
reaches the SE pin of all 14,823 scan flops, so each high cycle shifts every
chain by one place at full speed.

A probe was bound into both flattened netlists, built and run exactly as
sign-off runs them. It printed the pipe's registers, both gates' latches and
gated clocks, ``desc_in_valid``, ``scan_en`` and the synchronized core reset
0.2 ns after each ``clk_core`` edge. The core reset was released before edge
26, and the first high ``scan_en`` falls on edge 46. The values below are
from the first start, and ``desc_out_data`` shows bits 255:224.

====  =======  =============  ====================  ====================  ======================
Edge  scan_en  desc_in_valid  stage1_valid          stage2_valid          desc_out_data[255:224]
                              (synthesized, final)  (synthesized, final)  (synthesized, final)
====  =======  =============  ====================  ====================  ======================
45    0        1              1, 1                  0, 0                  random start values
46    1        0              0, 1                  1, 1                  60e662c5, 5d906957
47    0        0              0, 0                  0, 1                  60e662c5, f12c40d5
====  =======  =============  ====================  ====================  ======================

Up to edge 45 the two netlists hold the same control state. At edge 46 both
clock gates are open in both netlists, because SE is high. The synthesized
netlist loads ``stage1_data`` into ``desc_out_data``, which is the descriptor
from edge 45. Every register of the pipe in the final netlist loads its chain
neighbour instead. ``desc_out_data[0]`` takes ``u_bank2.rdata[77]``,
``stage1_valid`` takes ``u_index_unit.hold_tgt[65]`` and ``stage2_valid`` takes
``u_bank_if.colbuf[1][178]``, each through the inverting output of the
neighbour. These are the first registers that differ, and all of them
differ at edge 46. At core cycle 47 the bench compares the output
of edge 46 with the descriptor of edge 45 and fails. The flattened model of
each scan flop in the final netlist shows the cause directly, because it
loads SI whenever SE is high.

The other causes that were considered were ruled out as follows:

- The integration rule holds ``desc_in_valid`` low while ``rst_core_n`` is
  asserted and for three ``clk_core`` cycles after it is released (Pirapora-LDL
  interface notes, Integration rules). Over all 36,461 edges and 15 core
  resets of the passing run, ``desc_in_valid`` was never high within that
  window. A planted log with a valid two edges after a release was flagged.
  Because the window is never entered, the surviving stage-2 test-enable
  mutant is not involved.
- Both clock gates have the same sources for CLK, ENA and SE in both netlists
  (``clk_core``, ``desc_in_valid`` or ``stage1_valid``, and ``scan_en``). Only
  buffers separate them in the final netlist: three clock buffers before each
  CLK, up to two on ENA and eight or nine on SE. The clock tree, the repairs
  and the ECO left both gates as synthesis placed them and added only
  buffers.
- The simulation folds buffers and inverters away, so a clock tree is a
  single event and no flop after a deeper buffer chain can sample data that
  was updated in the same time step. The netlists differ only in the scan
  multiplexer that the scan swap put into each flop, and the equivalence
  proof holds ``scan_en`` at 0.

Fix
---

A high ``scan_en`` selects shift mode (Pirapora-LDL block plan, Modes), and
the sign-off configuration holds ``scan_en`` at 0 in the functional mode. The
bench now keeps ``scan_en`` low in every run. The random traffic still drives
``scan_in`` and every other input and draws the same random numbers as
before, so the other ten runs see exactly the inputs they saw before. The relaxed descriptor check
now applies only while the core reset is asserted and for four cycles after
it, where its message is accurate. The test remains in the bench.

Before and after
----------------

================================  =============================  ==============================
Check                             gatesim-1a (bench of 37e0bd6)  gatesim-1b (corrected bench)
================================  =============================  ==============================
minreset, seed 18, final netlist  fails from all four starts,    passes from all four starts
                                  the first stopped after 30
                                  failed checks
minreset, seed 18, synthesized    passes                         passes
Gate-level items                  21 of 22                       22 of 22
Bench (11 runs), fault shell      not rerun                      11 of 11, 13 of 13 caught
Coverage, mutants                 not rerun                      pass, 27 of 30 and 17 of 20
                                                                 caught, the 6 survivors of
                                                                 Top testbench, Surviving
                                                                 mutants
================================  =============================  ==============================

The sign-off run of gatesim-1b still failed its gate-level check, with
``nothing fails under the pending row
ldl:gatesim:final/test=minreset,seed=18,sweep=start: remove the row``. That
row has to be removed from the pending list. The sign-off checks lock, design
and bench passed on the corrected bench.

What is unchecked
-----------------

No layout was rebuilt, and the netlists are those of commit 37e0bd6. The
interface notes list ``scan_en`` only as the scan shift enable and give no
rule for it outside shift mode. The bench no longer raises the test enables
of the clock gates or the SRAM enable masks in any run. Shift itself is
covered only by the scan shift check of the final layout.
