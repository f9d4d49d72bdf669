Continuous integration path
===========================

``make ci`` runs the model tests, the bench under sign-off (with coverage and
mutants), the layout through the scan stitch, the equivalence of the
stitched netlist with the RTL, the early sign-off run on the stitched DEF and
the Vt mix and floorplan checks, in that order, and stops at the first
failure. It was measured from an empty build folder, in a copy of the work
tree with an empty ``HOME`` and no ``../shared``, through ``bash .ci/run``,
first on the LANES = 3 RTL with the bench alone and then on the LANES = 2 RTL
with the final flow.

===========================  ===========  ===========  ===============================
Step                         LANES = 3    LANES = 2    Result at LANES = 2
===========================  ===========  ===========  ===============================
Model tests                  13 s         13 s         156 passed
Bench step                   35 s         8 min 20 s   bench 15 of 15, coverage,
                                                       mutants pass, lock N/A
Synthesis to scan stitch     45 s         1 min        8 chains, 14,800 flops
Equivalence                  18 s         1 min        equivalent, mode replace
Early sign-off               3 min 25 s   3 min 45 s   SIGNOFF PARTIAL, sdc 21 of 21
Vt mix and floorplan         12 s         12 s         both pass, 2 of 2 planted
                                                       faults caught
Whole ``make ci``            6 min 35 s   13 min 27 s  pass
===========================  ===========  ===========  ===============================

Nothing in the path reads ``HOME`` or ``../shared``. The lock check has
nothing to compare without ``../shared/lock`` and reports N/A, which does not
fail the run.

Stage checks
------------

Each check was seen to fail on a planted fault in a scratch session on the
stitched LANES = 3 database:

=====================================  ====================================  =================================================
Check                                  Planted fault                         Message
=====================================  ====================================  =================================================
SDC read with warnings fatal           ``scan_en`` misspelt                  port 'scan_enable' not found
Unconstrained endpoints                output delay of ``irq`` removed       There is 1 unconstrained endpoint
Macro legality                         bank 1 moved onto bank 0              macros u_bank1.u_ram and u_bank0.u_ram overlap
Supply pins                            VDD of one cell disconnected          1 supply pins unconnected
Equivalence                            one AND2 changed to an OR2            exit 2 (no answer) after 13 min
Equivalence, final netlist             two SRAMs clocked from a gated        NOT-EQUIVALENT (exit 1) after 2 min 19 s
                                       branch of the tree
=====================================  ====================================  =================================================

The fast SIMPLE libraries of the kit lack some XNOR and XOR arcs, and the
timer warns about them (STA-1122) whenever the fast corner is loaded. That one
message is tolerated by the fatal SDC read, every other warning stops the
stage.

The equivalence check passes in under a minute, but a faulty netlist can run
to the check's time budget before it gives up, so a CI run with a broken
netlist takes up to 30 minutes longer. The second equivalence fault was a real
one of the clock tree stage (First route of the whole top, section Clock
tree), and it is why ``make signoff`` also proves the final netlist.
