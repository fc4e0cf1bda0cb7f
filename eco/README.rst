Functional ECOs
===============

A functional ECO changes the logic of the signed-off release 1.0 without
touching its RTL, constraints or flow scripts, so that ``make`` still
rebuilds the release's database. Each ECO has a folder ``eco/NAME`` that
holds its changes as patches against the release's files. ``make eco``
applies them to a copy under ``build/eco/NAME/src``, synthesises the
patched RTL with the release's synthesis script, and copies the changed
registers' input cones into the release's routed database. The result is
signed off with a configuration of its own. ``ECO_NAME`` selects the
folder and is ``guard`` by default.

Patches
-------

Every ``*.patch`` in the folder is applied in name order with ``patch -p1``
to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json``.
A hunk that fails, or that needs fuzz or an offset, stops the build,
because each patch must be made against the release's files. Make the
patches with ``diff -u`` from the project's root, for example
``rtl.patch`` for the RTL, ``model.patch`` for the reference model and
``tests.patch`` for the bench and the case generator.

The bench opens its cases by a path from the project's root, where
sign-off runs it. After patching, that path in the copy's
``tb/ufd_tile_tb.sv`` is pointed at ``build/eco/NAME/src/tests/cases``,
and the build stops if the bench opens its cases anywhere else. The cases
are then generated in the copy with the copy's ``model/gen_cases.py``, and
``build/eco/NAME/design.json`` names the copy's RTL, bench, cases and
model.

The ECO in ``eco/guard`` is the release 1.1 guard. Its RTL patch changes
the guard constants and adds a one-short probe count to the growth unit,
which hands it to the sequencer, and its model and test patches carry the
same change into the reference model and the bench.

Steps of make eco
-----------------

============================ ==================================================
Step                         Output in ``build/eco/NAME``
============================ ==================================================
patched copy                 ``src/``, a log for each patch
cases of the patched model   ``src/tests/cases/``, ``cases.log``
design description           ``design.json``
synthesis                    ``synth/ufd_tile.synth.v``
plan                         ``plan.txt``, ``plan.json``, ``edits.txt``
configuration check          none: it fails when the configuration is stale
ECO stage                    ``flow/final.odb``, ``final.def``, ``final.v``,
                             ``eco.log``
GDS and picture              ``flow/final.gds``, ``final.png``
============================ ==================================================

Each step is redone by the content of its inputs, as the release's stages
are. Their signatures lie in ``build/eco/NAME/signatures``.

Plan
----

``scripts/eco_plan.py`` compares the release's synthesised netlist with the
patched one. Synthesis keeps every register under its name and polarity but
does not map unchanged logic the same way twice, so registers are compared
by function. Both netlists are simulated from equal random values at every
register output, macro output and input port, over 6,144 patterns whose
share of ones runs from 1% to 99%. A register whose input differs in any
pattern is changed. This is no proof, so the ECO's sign-off proves the
result with its equivalence and RTL checks.

Each changed register gets a copy of its whole input cone from the patched
netlist, down to the registers, macro outputs and ports that it reads.
These are found by name in the release's final netlist. The cells that
drive nothing once the registers are rewired are removed.

A register that only the patched netlist has is added. It is created as an
instance of the flip-flop that synthesis chose, under the patched netlist's
name, because sign-off pairs registers by name. Its data input gets a
copied cone like a changed register's, and its output drives the new loads
in the copied cones. Its clock is taken from a sibling, a register of the
release in the same unit, with the same bit and the same clock net in the
patched netlist. Where several qualify, the one with the same kind of
enable and reset and the nearest name is taken, and the plan stops on a
tie. For the guard this gives the following pairs, all clocked from
``clkrst.backend_gate.gate_cell``.

================================ ================================
Added register                   Sibling
================================ ================================
``grow.probe_short_count[k]``    ``grow.probe_count[k]``
``grow.gs_g1[k]``                ``grow.gs_g[k]``
``ctrl.check_g1[k]``             ``ctrl.check_g[k]``
================================ ================================

The plan stops if a register, macro pin or port was removed, if a macro pin
or port was added, or if a changed input is anything other than a
register's data input, since none of these can be patched by a cone copy.

The budget in ``plan.txt`` is worked out from the plan before any layout
run, as follows.

================ ==============================================================
Figure           Budget
================ ==============================================================
cells_added      cells of the copied cones and the added registers, plus a
                 quarter for timing repair
cells_removed    cells swept
cells_moved      0
nets_rerouted    nets added, removed and changed, plus half the nets added and
                 changed, for the neighbours that the router moves
================ ==============================================================

The allowances are ``ECO_REPAIR_ALLOWANCE`` and ``ECO_ROUTER_ALLOWANCE``
in the Makefile.

ECO stage
---------

``flow/eco_functional.tcl`` reads the release's ``final.odb``, takes out
the fill, creates the new cells and nets of ``edits.txt``, moves each
changed register's data input to its new cone and removes the dead cells.
It stops if the cells that it finds dead differ from the plan's, or if an
added register is not on its sibling's clock net. A release net whose
driver has less than 50 ps of setup slack drives the new loads of the
copied cones through a buffer of its own, because repair may not size the
release's driver and the extra loads would slow its paths. The clock leaves that
gain a register are held through timing repair, so that repair does not
buffer them as data nets. Each new
cell is placed at the mean of the pins it connects to, and is then
legalised while every cell of the release is locked.

Timing repair then works on the new cells alone, with every cell of the
release and every net that the patch does not touch held. Setup is
repaired to 45 ps on placement estimates, which read 14 to 22 ps better
than the routed wires. After the incremental global route and the detailed
route, each scene must keep 20 ps of setup and 10 ps of hold, or its own
slack where the release had less, and no slew or load limit may be missed
that the release met. Otherwise the stage repairs and routes once more, and
it fails if the result still misses. Finally it stops if any cell of the
release has moved or changed, puts back every release filler that no new
cell overlaps, fills the gaps that are left and writes the database, DEF
and netlist.

Sign-off
--------

``signoff/ufd_tile_eco.toml`` includes the locked limits and takes the
patched netlist as its synthesis netlist. Its ``[frozen]`` table starts from
the release's ``build/flow/final.def`` and keeps the ports, pin shapes and
order, outline, clock tree and placement. The removed cells and the added
registers, which are new sinks on leaf nets of the clock tree, are listed
under ``except`` with the reason, and the budget is given as goals, all
below the file's generated line. When a patch changes, run ``make eco-config`` and commit
the file, because ``make eco`` fails while the configuration differs from
the plan.

============================ ==================================================
Command                      What it does
============================ ==================================================
``make eco``                 Every step above.
``make eco-config``          Writes the plan's removed cells and budget into
                             the ECO's configuration.
``make signoff-eco``         ``make eco``, then the whole sign-off of the ECO.
``make handoff-eco``         The hand-off views of the ECO's database, in
                             ``build/handoff-eco``.
============================ ==================================================

``make signoff`` runs ``make signoff-eco`` after the release's sign-off.

Limits
------

The added registers are plain flip-flops, as synthesis maps them, and are
left out of the scan chains, because stitching them in would rewire chains
of the routed release. The guard ECO adds 39 such registers, which scan
testing therefore does not reach. The stage also keeps each added register
on its sibling's clock leaf as it stands, so the leaf driver sees one more
load and its other sinks shift by a few ps. The stage log reports each
added register's clock arrival against its sibling's.
