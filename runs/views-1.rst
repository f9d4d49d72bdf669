Hand-off views, first build
===========================

The hand-off views were built with ``make views`` from the final layout of
flow commit cecbd6a (RTL 39ddc42, LANES = 2), whose stage keys match that
commit's flow files, and checked with ``make views-check``. The build took
26 s and the check 4 min 12 s, each run on four threads. The committed views
are the ones of this build, and a second build from the same database gave
byte-equal views.

Clock arrivals in the constraints
---------------------------------

The hand-off constraints take the clock arrival at the register nearest the
mean arrival, as the flow's timer found it on the extracted layout:

======  ========  ================================  =========  ==========
Corner  Clock     Register                          Late (ps)  Early (ps)
======  ========  ================================  =========  ==========
SS      clk_core  u_lane1.acc[0][0][25]$_DFFE_PP_   359.6      309.7
SS      clk_cfg   u_csr.rdata[11]$_DFFE_PP_         415.5      365.7
FF      clk_core  u_lane1.acc[1][13][6]$_DFFE_PP_   204.8      176.6
FF      clk_cfg   u_csr.rdata[9]$_DFFE_PP_          224.6      198.8
======  ========  ================================  =========  ==========

Timed in OpenSTA on the final netlist, the hand-off constraints gave the same
slack as the sign-off constraints (read with the sign-off command's SDC
procedures, and with the driving cell taken off the clock ports) within 0.06
ps on the clk_cfg ports. On the clk_core ports they differ by 2.7 ps at SS and
0.4 ps at FF. At SS OpenSTA takes u_lane1.s2_magnitude[25] as nearest the mean
of 334.63 ps. Its midpoint lies 0.07 ps from that of the register above, but
its late arrival is 2.6 ps later (362.3 against 359.7 ps), so the choice
between two near-equal registers moves every clk_core budget by that much.

Timer settings of the models
----------------------------

The first models were written with the flow's timer at its defaults. Against
OpenSTA, even from an ideal edge at every input, four inputs differed by 6 to
15 ps, mostly on hold. By default the flow's timer times the inputs of
a gate that carry one signal as switching together, which makes such a gate
faster on the early side, while OpenSTA, which the sign-off command uses,
times each input alone. Timing them one by one, with the setting that the
tools' files now give the view sessions, closed the gap:

=================  ==============  =========================  =========================
Port (SS)          Hold, block     Hold, model before (diff)  Hold, model after (diff)
=================  ==============  =========================  =========================
s_axis_tdata[63]   151.1           141.7 (14.76)              151.1 (0.05)
s_axis_tvalid      97.6            97.6 (6.28)                97.6 (0.08)
m_axis_tready      97.8            93.1 (5.97)                97.8 (0.03)
s_axil_awvalid     62.5            56.4 (6.17)                62.6 (0.10)
=================  ==============  =========================  =========================

The difference in brackets is the largest over setup and hold and both edges,
in ps. The other 13 ports did not change.

Two other choices were tried and rejected. OpenROAD's own writer, on the same
layout, parasitics and constraints, gave one clock-to-output arc per output
with no early value and scalar checks. Its slacks differed from the block's by
30 to 170 ps on every one of the 17 ports (``desc_out_valid`` hold: block
220.1, model 382.3). With the model's instance derated by 1.0 at the top
instead of the block's 5%, the outputs read 25 to 36 ps better on both setup
and hold, because the clock-to-output arcs carry no derate while the setup and
hold arcs already hold the block's.

Comparison
----------

Each model was timed in a wrapper of the block's ports in OpenSTA, with the
functional hand-off constraints of its corner, and the block on its final
netlist with the extracted parasitics of that corner. The table gives the
worst slack over both edges in ps, and the largest difference over setup,
hold and both edges, once with the BUFx2 driving cell of the constraints and
once from an ideal edge. The tolerance is 3 ps.

SS:

=================  =========  ============  ============  ===========  ===========  ======  ==========
Port               Wire (fF)  Setup, block  Setup, model  Hold, block  Hold, model  Driven  Ideal edge
=================  =========  ============  ============  ===========  ===========  ======  ==========
s_axis_tvalid      13.0       2.6           -5.6          135.5        142.9        8.23    0.08
s_axis_tdata[63]   0.2        114.1         114.0         156.9        157.1        0.16    0.05
s_axis_tready      0.3        172.4         171.6         205.8        205.7        0.82    0.82
m_axis_tready      0.4        92.7          92.5          104.3        104.4        0.15    0.03
m_axis_tvalid      0.2        204.7         204.1         184.0        183.9        0.72    0.72
m_axis_tdata[0]    0.5        346.3         345.9         159.3        159.3        0.76    0.76
desc_in_valid      0.0        189.5         189.3         138.5        138.6        0.15    0.09
desc_in_data[110]  17.8       302.4         297.0         112.0        118.6        7.39    0.07
desc_in_data[255]  0.8        309.7         309.5         131.3        131.5        0.21    0.03
desc_out_valid     2.1        197.7         196.9         220.1        219.9        0.73    0.73
desc_out_data[0]   7.8        285.4         285.0         258.6        258.5        0.51    0.51
s_axil_awvalid     7.0        638.0         636.9         95.5         96.7         1.35    0.10
s_axil_wdata[0]    7.0        790.5         789.9         53.9         54.6         0.87    0.03
s_axil_rready      7.2        792.1         790.7         78.6         79.8         1.77    0.06
s_axil_rdata[0]    4.8        771.4         771.4         198.1        197.8        0.69    0.69
s_axil_bvalid      7.2        724.6         724.5         185.0        184.8        0.54    0.54
irq                7.4        739.0         739.1         170.6        170.4        0.63    0.63
=================  =========  ============  ============  ===========  ===========  ======  ==========

FF:

=================  =========  ============  ============  ===========  ===========  ======  ==========
Port               Wire (fF)  Setup, block  Setup, model  Hold, block  Hold, model  Driven  Ideal edge
=================  =========  ============  ============  ===========  ===========  ======  ==========
s_axis_tvalid      13.0       235.1         228.6         61.2         67.0         6.46    0.04
s_axis_tdata[63]   0.2        304.6         304.5         56.0         56.1         0.07    0.02
s_axis_tready      0.3        331.9         331.6         105.5        105.5        0.30    0.30
m_axis_tready      0.4        304.5         304.4         44.0         44.1         0.18    0.10
m_axis_tvalid      0.2        369.4         369.0         79.8         79.7         0.39    0.39
m_axis_tdata[0]    0.5        467.8         467.7         69.7         69.6         0.30    0.30
desc_in_valid      0.0        387.4         387.3         47.6         47.7         0.08    0.03
desc_in_data[110]  17.8       466.1         459.8         48.7         55.2         7.34    0.07
desc_in_data[255]  0.8        465.3         465.2         48.3         48.3         0.09    0.05
desc_out_valid     2.1        381.4         381.1         88.4         88.3         0.25    0.25
desc_out_data[0]   7.8        466.2         466.2         117.5        117.5        0.03    0.03
s_axil_awvalid     7.0        840.9         839.5         36.4         37.6         1.45    0.04
s_axil_wdata[0]    7.0        911.4         910.5         22.0         22.9         1.14    0.06
s_axil_rready      7.2        914.8         912.9         24.3         25.6         1.87    0.02
s_axil_rdata[0]    4.8        910.7         910.2         91.8         91.7         0.45    0.45
s_axil_bvalid      7.2        884.0         883.4         86.4         86.4         0.57    0.57
irq                7.4        895.3         894.9         79.4         79.4         0.53    0.53
=================  =========  ============  ============  ===========  ===========  ======  ==========

From an ideal edge every port agrees within 0.82 ps, so the models' arcs are
right. With the driving cell, two inputs with long port wires fail at both
corners, and the check ends::

    compare_views: the arcs agree from an ideal edge, so the driven difference lies in the driver and the wire behind the port
    compare_views: FAIL at SS, over 3 ps: driven 2 ports (s_axis_tvalid, desc_in_data[110]), ideal edge 0 ports

A driver at the top sees the block's pin as a lumped capacitance that
includes the wire behind it, while in the layout that wire is resistive and
runs to an input buffer far from the pin. For s_axis_tvalid the sign-off
timer puts 59.7 ps on the BUFx2 into the real wire at SS, and 48.0 ps into
the model's 13.6 fF pin, before the model's own arc. The two treatments of
the same wire leave the model reading setup worse and hold better than the
block, by up to 8.2 and 7.4 ps. In the final layout 16 inputs carry more than 10 fF of port
wire (seven desc_in_data bits, s_axis_tvalid and the eight scan_in pins), and
186 ports more than 5 fF. The fix lies in the layout, by placing each input's
first buffer at its pin. Until then *Pirapora-LDL hand-off views* (Using the
views at the top) asks the top to keep 8 ps of hold margin on those inputs.

Checks seen to fail
-------------------

The comparison at SS also timed a copy of the SS model with the setup arc of
s_axis_tdata[63] made 5 ps later, from an ideal edge, and failed it as it
should::

    s_axis s_axis_tdata[63]        0.2        120.5        115.6       151.1       151.1          4.98  FAIL
    compare_views: the planted arc of s_axis_tdata[63] was caught

The constraint writer stopped on a copy of the functional constraints in
which one input delay lost its ``-max`` (``handoff_sdc: '{*}$' is left in the
hand-off constraints``, exit 1). The hand-off constraints stop when read
without a corner (``set handoff_corner to one of SS FF before reading these
constraints``). The abstract's script stopped when told to keep supply straps
on M8 (``views: supply pin VDD has no shape on M8``). The sign-off command's
rebuilt check passed on the three committed views and failed on a built SS
model with one setup value raised by 10 ps (``1 entries differ ...
rise_constraint/values (87.93 against 97.93)``).

What is not checked
-------------------

- The models cover the functional mode only. The shift mode has constraints
  but no model.
- The reset inputs and the scan ports are not in the comparison. At SS the
  model's reset arcs read 316 ps (rst_core_n) and 367 ps (rst_cfg_n) better
  than the block's own bound, as *Pirapora-LDL hand-off views* explains, and
  scan_in[0] (11.4 fF of port wire) differs by 5.6 ps with the driving cell.
- The clock ports carry 9.1 fF (clk_core) and 7.6 fF of wire ahead of the
  tree's root buffer. With a real clock driver at the top the same lumped-wire
  effect moves every arc by a few ps, which the check, run with ideal clocks,
  does not measure.
- The abstract was read back in OpenROAD (842 pins, 21 M7 straps for each
  supply, seven obstructions) but not routed against at a top or compared with
  the GDS.
- The two parasitics files carry the same wires, because the kit's
  extraction rules hold one RC model.
- The SRAMs have typical views only, so the clk_core minimum period of the
  models is an estimate.

Release build
-------------

The views of release 1.0 were built by ``make signoff`` in a clean checkout
(runs/release-1.0.rst), on the layout in which the port buffers stand within
2.1 um of their pins (Closure of the routed layout, Port buffers). The
check's own run there gave, in ps of slack (worst edge):

======  ===================  =======  ==============  =============  ==========
Corner  Port                 Wire fF  Setup block,    Hold block,    Largest
                                      model           model          difference
======  ===================  =======  ==============  =============  ==========
SS      s_axis_tvalid        13.1     32.3, 24.5      112.5, 119.4   7.77
SS      desc_in_data[110]    12.0     314.1, 312.4    91.2, 92.8     1.78
FF      s_axis_tvalid        13.1     246.5, 240.2    59.9, 64.5     6.34
FF      desc_in_data[110]    12.0     457.0, 454.9    57.1, 59.1     2.41
======  ===================  =======  ==============  =============  ==========

Every other port agreed within 1.02 ps with the driver, and every port within
1.02 ps from an ideal edge, at both corners. The planted 5 ps arc was caught.
``s_axis_tvalid`` still fails: timing repair removed its port buffer, and its
13.1 fF of port wire stands in the model as a pin capacitance. Keeping port
buffers from removal was tried and not adopted (runs/route-2.rst). The miss
is listed in signoff/pending.

