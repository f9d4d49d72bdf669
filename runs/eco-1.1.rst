Port ECO of release 1.1
=======================

Release 1.0 (commit d2f2990) passed the sign-off command, but its Liberty
models read ``s_axis_tvalid`` 7.8 ps off the block's own timing when driven by
a BUFx2, against a 3 ps tolerance. This record covers the ECO that puts each
signal port's first or last cell at its pin, with the pins, the outline and
the RTL as released (RTL hash ``00c1c84f4048``, LANES = 2, outline 223.830 x
140.400 um).

The ECO is a layout stage, ``18_ports`` (flow/ports.tcl), that starts from the
routed and filled database of the 1.0 flow (``17_eco``), followed by a third
timing ECO round, ``19_eco`` (flow/eco.tcl), on the extracted wires. ``make
final`` builds both from committed files; the flow is unchanged up to
``17_eco``, whose DEF has the same SHA-256 (``9f17aee0c7864871...``) in the
release 1.0 run and in the runs of this record.

Runs
----

The figures below come from these runs, all at 8 threads unless said:

``eco-trial-a`` to ``eco-trial-i``
    Trials of flow/ports.tcl, each run by hand on the 1.0 ``17_eco`` database
    (about 30 s each). Their lessons are under Attempts.
``eco-a``
    ``make final`` at commit 691706d: the whole flow from synthesis, with
    ``18_ports`` and ``19_eco``. ``18_ports`` took about 30 s and ``19_eco``
    about 1 minute.
``eco-a-signoff``
    ``signoff run signoff/ldl.toml -j 4 --only slack,electrical`` on
    ``eco-a`` (7.5 minutes): slack 36 of 36 and electrical 13 of 13 passed.
``eco-a-views``
    ``make views``, ``make views-check`` and ``make port-wires`` on ``eco-a``.
``eco-a-1.0``
    ``make views-check``'s comparison run by hand on the 1.0 views (netlist,
    SPEF, committed models), with the port list of this release, to give the
    1.0 figures of the new ports.

Wire is the extracted capacitance of the port's net at SS: the sign-off run's
extraction first, the flow's own after the slash (the two extract the same
rules from differently read databases and differ by up to 15% on these
nets). Distance is from the pin to the origin of its farthest cell
(Manhattan). Slack is the block's own worst slack at the port, with the
hand-off constraints and the BUFx2 driver; the model difference is the
largest over setup and hold and both edges, driven by the BUFx2 and from an
ideal edge.

Changed ports
-------------

=================  ===========  =============  =======  ===============  ===============  ==============  ==============
Port               Wire 1.0     Wire 1.1       Cell um  Setup SS, ps     Hold FF, ps      Model SS, ps    Model FF, ps
                   (fF)         (fF)           1.0/1.1  1.0 / 1.1        1.0 / 1.1        driven / ideal  driven / ideal
                                                                                          1.0 -> 1.1      1.0 -> 1.1
=================  ===========  =============  =======  ===============  ===============  ==============  ==============
s_axis_tvalid      12.12/13.13  4.90/5.62      1.6/43   32.3 / 46.8      59.9 / 56.7      7.77/0.09 ->    6.34/0.11 ->
                                                                                          2.20/0.11       2.44/0.09
desc_in_data[26]   8.21/7.42    0.34/0.39      50/2.7   377.3 / 364.1    34.6 / 42.3      1.09 -> 0.26    1.25 -> 0.12
desc_in_data[36]   8.08/7.22    0.98/1.02      50/5.2   269.7 / 260.5    79.3 / 85.6      1.96 -> 0.07    2.11 -> 0.09
desc_in_data[110]  12.21/12.01  0.15/0.19      76/1.2   314.1 / 308.0    57.1 / 65.2      1.78 -> 0.18    2.41 -> 0.16
desc_in_data[117]  15.01/14.28  0.78/0.76      76/5.2   305.9 / 336.5    58.1 / 53.7      2.83 -> 0.06    3.23 -> 0.12
desc_in_data[124]  15.83/15.70  0.81/0.89      76/5.2   265.4 / 302.8    67.6 / 61.3      5.18 -> 0.12    5.57 -> 0.05
desc_in_data[127]  15.28/14.94  0.81/0.86      93/4.4   341.2 / 362.4    43.5 / 41.3      3.79 -> 0.17    4.44 -> 0.14
desc_in_data[130]  12.23/12.14  0.53/0.58      76/4.0   297.8 / 300.4    56.1 / 62.3      3.52 -> 0.04    4.21 -> 0.05
desc_in_data[146]  0.74/0.81    0.06/0.07      5.1/0.6  not compared     not compared     not compared    not compared
desc_in_data[156]  9.59/9.29    0.70/0.76      50/3.5   286.6 / 283.3    70.2 / 74.8      3.02 -> 0.17    3.41 -> 0.10
desc_in_data[188]  6.38/6.93    0.53/0.67      33/3.1   328.2 / 318.5    55.1 / 61.2      1.37 -> 0.08    1.47 -> 0.07
desc_in_data[226]  18.18/17.50  0.30/0.35      76/2.1   301.1 / 331.3    59.0 / 53.5      2.82 -> 0.32    3.32 -> 0.13
desc_in_data[234]  4.90/5.09    0.16/0.19      22/1.2   368.9 / 387.6    35.7 / 24.8      0.46 -> 0.18    0.44 -> 0.08
desc_in_data[235]  14.67/14.95  0.11/0.13      77/0.7   261.8 / 298.1    71.7 / 67.7      8.99 -> 0.22    7.99 -> 0.03
=================  ===========  =============  =======  ===============  ===============  ==============  ==============

For the desc_in ports the ideal-edge difference was within 0.17 ps before and
after; the driven difference is shown. ``desc_in_data[146]`` got a buffer
because its cell stood 5.1 um from the pin (the stage's distance is 5 um); it
carried under 2 fF and is not among the compared ports.

In 1.0 ``desc_in_data[235]`` read 9.0 ps off at SS, worse than
``s_axis_tvalid``; the 1.0 comparison had not included it. On the 1.0 layout
with this release's port list, ``make views-check``'s comparison fails six
ports at SS and eight at FF (``eco-a-1.0``). On ``eco-a`` all 28 compared
ports agree within 2.44 ps at SS and FF, driven and from an ideal edge, and
the planted 5 ps arc on ``s_axis_tvalid`` is caught (``eco-a-views``).

Port wires of release 1.0
-------------------------

scripts/port_wires.py on the 1.0 final DEF with the 1.0 release run's SS
extraction: 8 signal ports carried more than 10 fF, 12 more than 5 fF and 13
more than 2 fF, all of them inputs: ``s_axis_tvalid`` and 12 ``desc_in_data``
bits (the 13 of the table above but ``desc_in_data[146]``, plus
``desc_in_data[234]`` at 4.90 fF). The eight ``scan_in`` ports carried 0.06
to 0.15 fF, each with its port buffer at the pin. views/README.rst of 1.0
counted 16 inputs over 10 fF, the eight ``scan_in`` pins among them; that
count came from an earlier layout (commit cecbd6a) and was not measured
again on 1.0. No measure here gives 186 ports over 5 fF; the total
capacitance of a port's net, wire and pins, is at most 0.6 fF above its wire.

What the stage does
-------------------

1. Every signal port is measured on the extracted 1.0 layout: 838 ports, the
   two clocks left out. 13 had a cell over 5 um from the pin (all
   ``desc_in_data`` bits on the west edge, whose port buffers timing repair
   had replaced by rebuffering cells up to 93 um away) and one,
   ``s_axis_tvalid``, had its cell 1.3 um from the pin but 13.1 fF of wire.
2. Each far port gets a buffer 0.5 um inside its pin, sized to its load: the
   smallest of BUFx2, x3, x4, x6f and x8 whose edge into the load is within
   60 ps at SS on the router's estimate of the new wire (BUFx2 to BUFx6f were
   chosen, 18.7 to 59.1 ps into 0.6 to 17.4 fF).
3. ``s_axis_tvalid``'s pin stands 29 nm west of u_stage1's M1 to M4
   obstruction, at the top of the 10 um channel between the staging SRAMs.
   No via fits beside the obstruction, so the wire can leave the pin only
   along the macro's edge on M3, 42 um down to where the macro ends. The 1.0
   route went down that edge and back up to the port buffer at the pin (84
   um, 13.1 fF). The stage puts its buffer (BUFx6f) just past the macro's
   end, so that only the run along the edge is port wire.
4. Hold buffers on port paths that hold does not need come off (next
   section).
5. Slew and load are repaired with the port buffers kept as placed and sized
   (dont_touch); setup is left to the next ECO round, on extracted wires.
6. The new cells are legalized with every other cell locked but those within
   3 um of a new buffer; the port buffers are then fixed (FIRM). The nets of
   changed and moved cells are taken up and routed again in one incremental
   global and detailed route, and fill is placed again.

``19_eco`` found one pin over a slew limit on its extraction
(``_10923_/A``, 325 ps against 320 at SS, the same detour over bank 3 that
1.0's rounds met, and under the limit at sign-off) and ran a repair round.
Its hold repair now runs only where hold misses: in 1.0's rounds it also pads
endpoints that meet the margin narrowly (181 buffers in the first build with
the port stage, on the endpoints whose buffers that stage had just removed). The first
two rounds keep that padding, so the 1.0 layout is rebuilt as it was.

Cells and nets
--------------

``make congestion-compare`` runs scripts/route_diff.py between the 1.0
``17_eco`` DEF and the final DEF of ``eco-a``:

- cells added 15 (14 port buffers, one slew buffer), removed 264 (hold
  buffers), resized 2, moved 3 (``input7844``, ``input7867`` and
  ``u_desc_pipe.stage1_data[50]``, neighbours that gave way to port buffers);
  fill and taps 382,274 -> 382,940;
- nets routed again 328, new 15, gone 264, unchanged 81,184.

Hold buffers on the s_axis_tvalid path
--------------------------------------

The worst setup path of 1.0 (+30.0 ps at sign-off) ran from ``s_axis_tvalid``
through ``input8203``, ``rebuffer3852`` and ``rebuffer3851`` (fanout 43) and
the AO32 ``u_ingress._0556_`` into ``u_ingress.write_data[36]``, through
``hold13842`` and ``hold13843`` (BUFx4) and ``hold13844`` (BUFx2). Those three
are there for another input: the worst hold path into that register starts at
``s_axis_tdata[36]``, which joins the same AO32.

- Stage: the clock tree stage (``12_cts``). The three buffers are in its
  database and in none before it. Its hold repair found 905 endpoints under
  the 10 ps margin and put in 1,722 buffers.
- Mode and corner: the flow's functional constraints (constraints/ldl_func.sdc
  alone, scan_en free, so that shift and capture paths are both timed), at the
  fast corner, on placement estimates of the wires and of the clock tree.
- Hold at FF without them, on the 1.0 layout and its extracted wires, one
  corner a session as sign-off times it (``make hold-without``,
  scripts/hold_without.tcl): +31.5 ps with the three buffers and -12.8 ps
  without them, the same in the sign-off functional mode, the shift mode and
  the flow's constraints, since the scan enable does not gate the D pin's
  check. At FF the three buffers give 45.2 ps; the 7 ps margin needs about
  20, so the BUFx2 was surplus and the two BUFx4 are needed.
- Cause: the input budgets count from the mean clock arrival, and the tree
  stage saw that register's clock later against the mean on its estimates
  than the routed tree gives, then padded with the 10 ps margin. On the
  routed tree the surplus shows, but 1.0's ECO only took surplus hold buffers
  off paths that missed setup, and this path met setup by 30 ps.
- Fix: the port stage takes off, on the extracted wires, every hold buffer on
  a port path whose removal leaves the margin at both corners: the hold slack
  through it at each corner, less its delay there, must exceed the 7 ps ECO
  margin plus 3 ps for the estimate of the joined wire plus the difference
  between the port budgets' reference register and the fast corner's mean
  arrival (0.1 ps for clk_core, 1.3 ps for clk_cfg, which the stage measures
  and adds). 830 hold buffers lay on port paths; 264 came off, among them
  ``hold13844``; two were kept for the slow corner's hold. Sign-off reads
  hold +9.8 ps at FF in both modes afterwards (1.0: +10.4).

Attempts
--------

The trials, in order (each on the 1.0 ``17_eco`` database):

==============  =================================================  ====================================
Trial           Change                                             Result
==============  =================================================  ====================================
eco-trial-a     port buffers; long port wires routed again; hold   ``s_axis_tvalid`` 14.0 fF (flow
                buffers removed on the fast corner's slack         extraction), the same path again
eco-trial-b     buffer where u_stage1 ends; removal where the      5.62 fF; 313 removed, then the
                slack exceeds the margin by 16 ps; setup repair    repair put 275 back
                in the stage
eco-trial-c     eco-trial-b with a spacing rule of three times     5.61 fF: the run beside the macro
                the M3 spacing on the port net                     was written as taper; dropped
eco-trial-d     removal less each buffer's own fast delay, and     293 removed, 212 put back
                the budget reference offset
eco-trial-e     eco-trial-d with the 3 ps guard                    267 removed, 190 put back
eco-trial-f     removal after the setup repair                     225 removed; slow-corner hold 5.3
                                                                   ps on ``desc_in_data[149]``; 182
                                                                   put back
eco-trial-g     worst slack over both corners less the slow        16 removed; too strict
                delay
eco-trial-h     slack at each corner less the delay there          223 removed, none put back; setup
                                                                   repair resized 165 cells on an
                                                                   estimate of -79 ps
eco-trial-i     no setup repair in the stage (kept)                264 removed, none put back; setup
                                                                   +33.8 ps on the stage's extraction
==============  =================================================  ====================================

``s_axis_tvalid``, to bring its port wire under 5 fF, in three attempts:

1. Route the port net again (eco-trial-a): the router took the same path
   down the macro's edge and back, 14.0 fF.
2. A buffer where the macro ends (eco-trial-b, kept): 4.90 fF at sign-off's
   extraction, 5.62 fF at the flow's. The model agrees within 2.44 ps driven
   and 0.11 ps from an ideal edge.
3. The same with a spacing rule on the port net (eco-trial-c, with
   ``create_ndr`` and ``assign_ndr``): 5.61 fF. The router wrote the run beside
   the macro as taper, so the rule did not hold there, and the wire's own
   capacitance dominates.

The wire cannot be shorter while the pin stays: it must run the 42 um of the
macro's edge. The margin to 5 fF at sign-off's extraction is 0.10 fF, and at
the flow's own extraction the port is 0.62 fF over. A pin 0.2 um further west
would free it; pins are frozen for this release (doc/integration.rst).

The port stage itself:

- Removal judged on the fast corner's delay alone (eco-trial-b, d, e, f): the
  slow corner's hold fell to 5.3 ps, and the repair put most buffers back.
  Removal is now judged at each corner.
- Removal judged on the worst slack over both corners less the slow delay
  (eco-trial-g): too strict, since the two corners' worst paths differ.
- Setup repair in the port stage (eco-trial-b to h): on the router's estimate
  the new ``s_axis_tvalid`` wires read up to -79 ps, and the repair resized up
  to 165 cells, among them hold buffers that it made faster; routed and
  extracted, the same paths met setup by over 30 ps. Setup is now left to the
  ECO round on the extracted wires.
- A third ECO round with 1.0's hold repair (the first ``make final`` with the
  stage): it padded 346 narrowly met endpoints with 181 buffers, on the paths
  just cleared. Later rounds now repair hold only where it misses.

Global route congestion
-----------------------

The ECO's own incremental global route stored no new congestion markers, and
its detailed route ended with no violation. To compare the two layouts by the
same measure, ``make congestion-compare`` routes each from scratch with
congestion allowed (flow/congestion.tcl, after taking up all signal wires in
its session):

====================  ===========================  ======================================
Layout                Whole die                    East of bank 3 (x 160-223.83, y 40-140.4 um)
====================  ===========================  ======================================
1.0 (``17_eco``)      1,668 gcells, 2,288 tracks   1,135 gcells, 1,710 tracks
1.1 (``19_eco``)      1,791 gcells, 2,422 tracks   1,203 gcells, 1,785 tracks
====================  ===========================  ======================================

A route from scratch answers the removal of 264 buffers anywhere with changes
everywhere, so these figures are a map, not a measure of the ECO. The ECO's
own wires are: the nets that it routed again lay 875.0 um of wire east of
bank 3 after it and 879.3 um before it (scripts/route_diff.py; the check
fails on the reversed pair, as ``make congestion-compare`` shows each run).
The new cells stand on the west edge and at (41, 98) um, none east of bank 3.
runs/ldl_congestion.png maps the 1.1 trial route.

Pin order
---------

views/ldl_pins.rst of 1.0 (commit 844ea19) against the one drawn from the
record run of 1.1 (commit 30b20f8), ``git diff --stat 844ea19 30b20f8 --
views/ldl.lef views/ldl_pins.rst``::

     views/ldl_pins.rst | 4 ++--
     1 file changed, 2 insertions(+), 2 deletions(-)

and the four changed lines are the commit that the file names::

    -.. Generated by scripts/pin_order.py from build/ldl/final.def (commit a90cee3). Do not edit.
    +.. Generated by scripts/pin_order.py from build/ldl/final.def (commit 51c9713). Do not edit.
    -The ports of ``ldl`` are listed where the final layout of commit a90cee3 places them.
    +The ports of ``ldl`` are listed where the final layout of commit 51c9713 places them.

No pin moved, changed layer or changed size, and views/ldl.lef, rebuilt from
the 1.1 layout, is byte-equal to 1.0's.

Repair cells
------------

``make repair-cells`` (scripts/repair_cells.py) breaks the cells that layout
repair added down by kind, and each hold buffer by path class, from the
wiring: following its output through buffers to the first other pin, a scan
flop's SI or SE is scan shift, a macro pin is an SRAM input, an output port
or a buffer whose input traces back to an input port is a port path, and the
rest is functional. A buffer serving several paths counts once. This is a
report for the next job, not a check.

========================================  =========  =========
Kind                                      1.0        1.1
========================================  =========  =========
Setup rebuffering                         5,685      5,685
Hold buffers                              4,024      3,760
 - scan shift                             2,018      2,011
 - SRAM input                             0          0
 - port                                   609        411
 - functional                             1,397      1,338
Clock tree                                851        851
Port buffers (input, output, port)        796        810
Logic rebuilt by setup repair             757        757
Slew and load repair                      448        449
Tie cells                                 16         16
Added in all                              12,577     12,328
Synthesized cells resized (size or Vt)    8,163      8,163
Synthesized cells removed                 1,233      1,233
========================================  =========  =========

The 11,710 "timing repair" cells of 1.0's Vt-mix report are the added cells
less the clock tree and tie cells (5,685 + 4,024 + 796 + 757 + 448). Half of
the hold buffers sit on scan shift paths. By unit, in 1.0, the descriptor
pipe holds the most hold buffers (687 scan shift, 562 port, 1,067
functional), then u_lane1 (262 scan shift), u_bank_if (237) and
u_index_unit (222); the lanes and the pivot hold most of the resized cells
(u_lane0 2,211, u_lane1 1,514, u_pivot 1,271). The full tables are what
``make repair-cells`` prints.
