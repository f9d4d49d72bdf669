Continuous integration path
===========================

``make ci`` runs the model tests, the bench under sign-off (with coverage and
mutants), the layout through the scan stitch, the equivalence of the
stitched netlist with the RTL, the early sign-off run on the stitched DEF,
the drop estimate once the clock tree stands, and the Vt mix and floorplan
checks, in that order, and stops at the first failure.

It was last measured on commit 6e16017 (the records of release 1.6), through
``bash .ci/run`` in a fresh clone with an empty build folder, an empty
``HOME`` and no other environment than ``PATH``, with no other run on the
machine: the whole run took 17 min 25 s and passed, the mutants 667 s of it,
and its build folder took 1.3 GB.

Before that it was measured on commit 7893dd9 (the layout and views of
release 1.6), through ``bash .ci/run`` in a fresh clone with an empty build folder, an
empty ``HOME`` and no other environment than ``PATH``, beside the release
run's sign-off of four threads: the whole run took 15 min 23 s and passed,
with the model tests, the bench 16 of 16 with coverage and mutants (mutants
570 s), the stitched netlist equal to the RTL, the early run's 5 checks
passing, the drop estimate at the tree at 0.62% on VDD and 1.08% on VSS, and
the floorplan check's 3 planted faults caught. Its build folder took 1.3 GB.
From this release ``make ci`` no longer runs the bench of release 1.5.1's
metal ECO, which the 1.6 layout does not need.

Before that it was measured on commit 4f20154 (the records of releases 1.5 and
1.5.1), through ``bash .ci/run`` in a fresh clone with an empty build folder,
an empty ``HOME`` and no other environment than ``PATH``, on an otherwise idle
machine: the whole run took 12 min 21 s and passed, with the bench 15 of 15
with coverage and mutants (mutants 404 s), the stitched netlist equal to the
RTL, the early run's 5 checks passing, the drop estimate at the tree at 0.68%
on VDD and 1.08% on VSS, the floorplan check's 3 planted faults caught and
the ECO's patched bench 15 of 15. Its build folder took 1.2 GB. The CI run of
the same commit before it failed after 652 s: the machine's disk was full
with the build folders of earlier trial and release runs, and the spare
stage could not write its database ("No space left on device"). Nothing in
the design or the scripts caused it; the old build folders were removed and
the run above repeated it.

Before that it was measured on commit a131582 (release 1.5 and its ECO), through
``bash .ci/run`` in a fresh clone with an empty build folder, an empty
``HOME`` and no other environment than ``PATH``, beside two whole sign-off
runs of four threads each: the whole run took 17 min 10 s and passed. The
bench step passed 15 of 15 with coverage and mutants (mutants 560 s of it),
the stitched netlist equalled the RTL, the early run passed its 5 checks,
the drop estimate at the tree read 0.68% on VDD and 1.08% on VSS, the Vt and
floorplan checks passed with their planted faults caught, and the ECO's
patched bench passed. The path now also builds the patched copy of eco/ and
runs its bench (``--only lock,design,bench`` on signoff/ldl_eco.toml).

Before that it was measured on commit 07869a6 (release 1.4 at 937 ps), through
``bash .ci/run`` in a fresh clone with an empty build folder, an empty
``HOME`` and no other environment than ``PATH``: the whole run took 17 min
59 s and passed. The model tests passed (110,014, 34,774,991 and 162 cases),
the bench step passed 15 of 15 with coverage and mutants (mutants 648 s of
it), the stitched layout had 8 chains, the equivalence held, the early run
gave SIGNOFF PARTIAL with 5 passed, the drop estimate at the tree read 0.76%
on VDD and 1.08% on VSS, and the Vt and floorplan checks passed with their 3
planted faults caught. Release 1.3's run (commit 7512676) took 11 min 50 s.

Before that it was measured on commit 21b90d5 (the sign-off record of release 1.2),
through ``bash .ci/run`` in a fresh clone with an empty build folder, an empty
``HOME`` and no other environment than ``PATH``. The whole run took 13 min
37 s and passed, with the results of the table below; the drop estimate read
1.54% on VDD and 1.26% on VSS. The later commits of release 1.2 change the
port stage, which the path does not run, and documents. On commit 4561c21
(the record of release 1.1) the same run took 15 min 3 s, and on d2f2990
(release 1.0) 12 min 17 s; both passed. The first run of the 1.0 day stopped
at the drop estimate, whose report folder a clean build did not yet have, and
that was mended in the Makefile.

The run's steps and results (the steps were not timed one by one):

===========================  ==========================================
Step                         Result
===========================  ==========================================
Model tests                  162 passed
Bench step                   bench 15 of 15, coverage and mutants pass,
                             locked limits equal
Synthesis to scan stitch     8 chains
Equivalence                  equivalent
Early sign-off               SIGNOFF PARTIAL, 5 passed
Drop estimate at the tree    VDD 1.54% within the 2.7% budget
Vt mix and floorplan         both pass, 3 of 3 planted faults caught
===========================  ==========================================

Nothing in the path reads ``HOME``. The lock check compares the project's
copy of the locked limits with the originals that the customer keeps beside
the checkout. Where those are absent it has nothing to compare and reports
N/A, which does not fail the run.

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

On commit b608c34, with the gated design, `bash .ci/run` in a fresh clone with an empty HOME passed in 10 min 24 s.

On commit 7335cd5, the records of release 1.3 (flow files of 8599f79),
``bash .ci/run`` in a fresh clone with an empty build folder, an empty
``HOME`` and no other environment than ``PATH`` passed in 11 min 50 s: bench
15 of 15 with coverage and mutants, the stitched netlist EQUIVALENT, the early
sign-off run PARTIAL with 5 passed, the drop estimate at the tree 1.14% on VDD
and 1.08% on VSS within the 2.70% budget, and the Vt mix and floorplan checks
passing with 3 of 3 planted faults caught.
