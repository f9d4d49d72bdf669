Whole sign-off runs
===================

This record describes the first two whole sign-off runs, of the first
LANES = 2 layout before release 1.0, and its figures are theirs. The released
state is in the release records: runs/release-1.4.rst for the current layout
at 937 ps, with runs/signoff.csv recorded from its record run
(runs/speed-1.4.rst), and runs/release-1.0.rst to runs/release-1.3.rst for
the earlier ones.

The routed, filled and ECO'd layout of the LANES = 2 design was given to the
whole sign-off run twice, in both modes (func and shift), at SS, TT and FF
with extracted parasitics, with ``-j 4``. Each run took 47 to 49 minutes. The
first read the layout of route-h and the second that of route-i (First route
of the whole top), with the functional mode's scan enable held low.

Second run
----------

The verdict was::

    SIGNOFF FAIL ldl (not signed off): 21 passed; failed: equiv, rtl, power,
    clocks, record; open: gatesim, ir, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every check that failed did so only because signoff/pending still listed a
row of the first run under which nothing failed any more (``nothing fails
under the pending row ldl:equiv:macros: remove the row``). Those rows are
removed, and the three open items below are listed, but no run has been made
since to show the verdict SIGNOFF OPEN. The figures, which the run wrote to
runs/signoff.csv with ``--record``, were::

    synth_cells=68563 die_area_um2=31426 cell_area_um2=11799
    wire_length_um=8.8008e+05 power_mw=74.148 period_ns=1.072
    setup_slack_ns=0.023859 hold_slack_ns=0.002254 update_fma_cycles=216

Slack passes in every mode and corner (36 of 36), and so do DRC, LVS,
routing, grid, placement, macros, equivalence with the synthesized netlist
and with the RTL, crossings, structure, clocks, sdc, constrained,
exceptions, coverage, mutants, power, goals and the bench. The rtl check notes
that 54 of 45,628 compare points rest on 20,000 random cycles rather than a
proof, all in the pivot unit and its reciprocal.

Open items
----------

===========  ===============================================================
Check        Lines from the report
===========  ===============================================================
electrical   ``slew/func/SS: 3 pins over; worst rebuffer342/A 0.3491 ns (at
             most 0.32)``, the same in shift mode
ir           ``drop/VDD: 5.043 % (at most 3), 35.3 mV at
             clkbuf_leaf_642_clk_core (148.095, 56.97)``, and
             ``drop/VSS: 3.5506 %``
gatesim      ``final/test=minreset,seed=18,sweep=start``: ``descriptor
             corrupted near a core reset [core cycle 47]``, from every start
===========  ===============================================================

The drop lies at the south-west corner of bank 3, at the lower edge of the
descriptor band, where no M6 strap runs and the M6 straps elsewhere were
thinned from 5.4 to 10.8 um to let the route close. Restoring the pitch
outside the wall, or adding M6 straps under the banks below the band, is the
next change to try, and it needs a new route. The gate-level failure is in
one test only and only on the final netlist, which is proved equivalent to
the RTL, so a race of the zero-delay run through the clock tree is suspected
but not shown.

First run
---------

The first run read the layout of route-h and ended::

    SIGNOFF FAIL ldl (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    power, ir, clocks, electrical, record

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

The clock tree stage had hung ``u_bank0.u_ram`` and ``u_bank1.u_ram`` on the
gated branch of the descriptor pipe, which explained gatesim, equiv, rtl,
power and ir. Its tap search now follows buffers alone. The port skew came
from ``scan_en``, which in the functional mode reaches the SE pin of every
scan flop, so all 14,704 of them counted as port registers. Sign-off now
reads a second SDC in the functional mode that holds ``scan_en`` low, while
the flow reads the functional constraints alone so that the shift paths keep
their hold repair. The ECO's slew repair got a margin of 15%.

==============  ==================  ===================
Figure          First run           Second run
==============  ==================  ===================
Verdict         FAIL, 8 checks      FAIL on 5 stale
                                    rows, 3 open
Setup slack     +77.6 ps            +23.9 ps
Hold slack      +4.1 ps             +2.3 ps
Slew misses     9 pins              3 pins
Port skew       69 ps at SS         passes
Power           not run             74.1 mW
IR drop         not run             5.04% VDD
==============  ==================  ===================
