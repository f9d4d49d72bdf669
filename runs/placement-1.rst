First placement of the whole top
================================

The LANES = 3 netlist of RTL ``164f4dbdaa4a`` was taken from synthesis
through the floorplan, scan swap, global placement, scan stitch, repair and
detailed placement at the slow corner, with scan flops and clock gates in.
Clocks are ideal at this stage. Each run below changed one thing from the one
before; runs/runs.csv holds the figures.

scan_en budget
--------------

With the lanes and the pivot held under the wall and 400 ps outside delay on
``scan_en``, the worst setup paths were all from ``scan_en`` to the SE pins of
some 15,000 scan flops, through a buffer tree that spans the block::

    u_pivot.values[16][5]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  935.24 1028.31  -93.06 (VIOLATED)
    u_pivot.values[15][5]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  935.25 1028.28  -93.03 (VIOLATED)

``scan_en`` changes only between shift and capture, so its functional budget
was cut to 100 ps. It stays free of case analysis, because the shift paths
need their hold repair. The worst ``scan_en`` path now meets by 110 ps.

Regions
-------

Left free, the placer put the lanes east of the wall and the bank interface
under it. That met timing by 60 ps and routed with no gcell short of tracks,
but the block plan (Floorplan) puts the lanes and the pivot in the south
strip. Holding them there was tried with the strip and the channels in
several shapes. A region that holds cells is closed to all others in the
placer, whatever its type, so each choice also moves the other units.

=========  =====================================================  ========  ============
Run        Held in regions                                        WNS (ps)  Edges short
=========  =====================================================  ========  ============
place-a    none                                                      59.92             0
place-b    lanes, pivot under the wall, 20 um each side              68.22           524
place-c    as place-b, bank interface in the channels               -11.92        48,539
place-d    lanes, pivot, bank interface in the wide strip,          -72.10        30,532
           bank wrappers in the channels
place-f    lanes, pivot, bank interface in the wide strip            61.56        20,720
place-e    lanes, pivot in the wide strip (20 um west, 60 east)      20.55            30
=========  =====================================================  ========  ============

These six runs share a fault of the power grid that the floorplan check found
afterwards: the M6 straps were drawn across the descriptor band, because
pdngen counts ``-number_of_straps`` in VDD and VSS pairs and the script had
asked for twice as many. With the straps taken out of the band (place-e2) the
same placement as place-e met by 55.38 ps, and its trial route had no gcell
edge short of tracks.

The bank interface cannot stand in the channels. Its traffic to the egress and
index units east of the wall and to the control west of it crosses the banks,
where M6 is the only free horizontal layer, and global routing reported
``56% of the die asks for more than detailed routing can fill, up to 626%
near (165.3, 69.5) um``, over bank 3. The wide strip of place-e is adopted. It
keeps the plan's arrangement, with the egress under the egress pins and the
CSRs in the south-west corner. With the band clear (place-e2), its trial route
ends with::

    9% of the die asks for more than detailed routing can fill, up to 141% near (128.8, 66.1) um.
    With 2561 tracks over 115% and 0 gcell edges short of free tracks (0.3 tracks a crowded gcell), most such dies close.

Worst paths of place-e2
-----------------------

============================================  =============================  ==========
Endpoint                                      Stage                          Slack (ps)
============================================  =============================  ==========
u_pivot.issue[5]                              pivot column sequencer              55.38
u_lane0.s2_magnitude[73]                      lane 0, merge and add (stage 2)     56.93
u_index_unit.free_idx[0]                      slot allocator                      61.20
g_lane2.u_lane2.s1_sum[18]                    lane 2, counter tree (stage 1)      71.11
u_lane1.s1_carry[25]                          lane 1, counter tree (stage 1)      71.74
u_pivot.u_recip.seed_1[10]                    reciprocal seed (stage 1)           81.52
============================================  =============================  ==========

Every functional path meets by 55 ps or more at this stage, and the worst
``scan_en`` path by 110 ps. In place-e, before the band was cleared, the worst
path ran from ``u_ctrl.iss_entry[3]`` in the west region through the top glue
to the operand select of lane 2 at the east end of the strip (20.55 ps). The
two buffers on that net and the gate that they drive took 374 ps of it, so a
copy of the issue entry registered by each lane would be the first RTL change
should that path come back after the clock tree. Hold at this stage is 42 ps,
before the clock tree.

Later RTL
---------

The same flow on RTL ``0153f261d2b3`` (place-g) met by 76.03 ps, with the
counter tree of the lanes (stage 1) now the worst group, and its trial route
again had no gcell edge short of tracks. It held 81,504 placed cells.

What is not checked yet
-----------------------

The clock tree, hold repair at the fast corner, routing and extraction are
still to come, so these slacks are ideal-clock figures and will fall. The
trial route of place-e2 was not followed by detailed routing, so its hot spot
of 141% near the foot of the east channel is not shown to close. The cut
pitch of the M6 to M7 vias (80 nm) has not met the DRC deck yet. The early
sign-off run still fails its
``sdc`` check for want of ``[[timing.port]]`` entries for the scan ports, the
shift mode's ports and the drivers and loads of all ports.
