First whole sign-off run
========================

The routed, filled and ECO'd layout of route-h (runs/route-1.rst), RTL
commit 39ddc42 at LANES = 2, flow commit be907e9, was given to the whole
sign-off run in both modes, at SS, TT and FF with extracted parasitics. It
took 46 minutes. The verdict was::

    SIGNOFF FAIL ldl (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    power, ir, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Figures from report.json::

    synth_cells=68563 die_area_um2=31426 cell_area_um2=11816
    wire_length_um=8.8816e+05 period_ns=1.072 setup_slack_ns=0.077562
    hold_slack_ns=0.00407 update_fma_cycles=216

Setup and hold pass in every mode and corner (slack 36 of 36), and so do
DRC, LVS, routing, grid, placement, macros, crossings, structure, sdc,
constrained, exceptions, coverage, mutants and the bench.

Failing checks
--------------

=================  ==========================================================
Check              Lines from the report
=================  ==========================================================
equiv, rtl         ``fail macros: 2 of 749 macro inputs differ from the
                   synthesised netlist: u_bank1.u_ram/clk, u_bank0.u_ram/clk``
gatesim            every final-netlist run fails, e.g. ``dense11: m_axis beat
                   2 ... is 0_28f0c1fd5719331b, expected 0_3cdb11be420801d5``
power, ir          the workload run fails on the final netlist
clocks             ``port_skew/func/SS/clk_core: 0.069111 ns (at most
                   0.0536)``, 193 of 14,704 port registers over
electrical         ``slew/func/SS: 9 pins over; worst u_desc_pipe._0762_/A
                   0.3929 ns (at most 0.32)``
record             runs/signoff.csv has no row yet
=================  ==========================================================

Diagnosis
---------

The final netlist clocks ``u_bank0.u_ram`` and ``u_bank1.u_ram`` through
their new clock buffers from ``clknet_0_u_desc_pipe__0290_``, the output
branch of a descriptor-pipe clock gate. The clock tree stage hangs each SRAM
clock pin on the nearest tree buffer that leads the registers enough, and its
search does not exclude gated branches. Those two banks then see a clock only
when a descriptor is valid, so every read of bank 0 and 1 returns stale data.
gatesim, equiv, rtl, power and ir all follow from this one fault.

The fix is in the tap search of flow/cts.tcl: take only buffers whose path
to ``clk_core`` passes no clock gate, then rerun from the clock tree. The
port skew and slew misses are to be repaired in the same pass (a tighter
skew bound for the port registers, and repair_design at SS for the slew).
Neither rerun was made, so those fixes are not yet measured.
