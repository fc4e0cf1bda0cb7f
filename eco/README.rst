Functional ECOs
===============

A functional ECO changes the logic of a signed-off database without
touching the release's RTL, constraints or flow scripts, so that ``make``
still rebuilds every earlier database. Each ECO has a folder ``eco/NAME``
that holds its changes as patches. ``make eco`` applies them to a copy
under ``build/eco/NAME/src``, synthesises the patched RTL with the
release's synthesis script, and patches the changed registers into the
routed database of the ECO's base. The result is signed off with a
configuration of its own. ``ECO_NAME`` selects the ECO and is ``guard`` by
default.

Two ECOs are chained, and the Makefile's table gives each its base, its
patch folders and its settings.

============ ======= ============================ ==================================
ECO          Release Base database                Patches, in order
============ ======= ============================ ==================================
``guard``    1.1     release 1.0, ``build/flow``  ``eco/guard``
``deadline`` 1.2     ``build/eco/guard/flow``     ``eco/guard``, ``eco/deadline``
============ ======= ============================ ==================================

The deadline ECO's plan compares guard's synthesised netlist with its own,
and its stage starts from guard's ``final.odb``. ``make eco`` builds guard
alone, and ``make eco-deadline`` builds guard and then deadline. The
patches of ``eco/guard`` are locked, so guard's database stays the same
(its ``final.def`` has the MD5 sum ``4b7e0aead64e9269fea4ac426c69818c``).

Patches
-------

Every ``*.patch`` of each folder in the ECO's list is applied in name order
with ``patch -p1`` to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/``
and ``design.json``. A hunk that fails, or that needs fuzz or an offset,
stops the build, because each patch must be made against the files that
the patches before it leave. The deadline patches are therefore diffs
against guard's patched copy, ``build/eco/guard/src``. Make the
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

To try a patch kept elsewhere, give the list on the command line, for
example ``make eco-deadline deadline_PATCH_DIRS="eco/guard /tmp/trial"``.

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
                             (``FOLDER-PATCH.log``)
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

``scripts/eco_plan.py`` compares the base's synthesised netlist with the
patched one. Synthesis keeps every register under its name and polarity but
does not map unchanged logic the same way twice, so registers are compared
by function. Both netlists are simulated from equal random values at every
register output, macro output and input port, over 6,144 patterns whose
share of ones runs from 1% to 99%. A register whose input differs in any
pattern is changed, and so is one whose new input reads an added register.
The second rule catches rare conditions that no pattern reaches. On the
first deadline stand-in the top bit of a three-bit growth count was 0 in
every pattern on both sides, so the plan missed its new abort term, and
only the sign-off's equivalence check found it. The rule adds no register
to guard's plan. This is no proof, so the ECO's sign-off proves the
result with its equivalence and RTL checks.

Each changed register gets a copy of its whole input cone from the patched
netlist, down to the registers, macro outputs and ports that it reads.
These are found by name in the release's final netlist. A cone reads an
input port behind its port buffer, as the release's logic does, when that
buffer is the port's only load, because the layout keeps the buffer and the
port's own net must not gain loads. A port that the release leaves unread
gets a port buffer of its own. The cells that drive nothing once the
registers are rewired are removed, apart from those whose output a copied
cone or an override gate reads.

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

Override gates
--------------

An abort written as ``if (rst || abort) r <= RESET; else ...`` gives the
register the next state "abort ? RESET : old next state". For the deadline
ECO (``--override-gates``) the plan tests every changed data input for that
form before it copies a cone. The candidates for X are the outputs of the
added registers in the new input's cone, in either polarity, because a
register of the release that happens to fit the few patterns in which the
inputs differ is no evidence of an override. The test passes when the simulated new input equals the old
one wherever X is inactive and is one constant wherever X is active. The
register then keeps its old data net, which now drives one gate whose
output goes to the register.

An input that simulates unchanged but reads an added register gives this
test no pattern to work on. It is simulated again with each added register
that it reads held at 0 and then at 1 in every pattern, and it takes a gate
on that register only if the two held inputs differ, and it then equals
the old input at one value and is one constant at the other. Otherwise its
cone is copied. Equivalence of a trial database (run r10) found three
registers whose gate the test had misjudged before these two rules.

====================== =========================== ===========
X forces when          Constant                    Gate
====================== =========================== ===========
X high                 1                           OR2 (X, D)
X low                  0                           AND2 (X, D)
X high                 0                           AND2 (!X, D)
X low                  1                           OR2 (!X, D)
====================== =========================== ===========

The inverter for ``!X`` is shared by every gate on the same X. The old
data net gets no isolation buffer, since it drives the gate in place of the
register. Like the cone comparison, the test is a simulation and no proof,
and the sign-off's equivalence check proves the result. ``plan.txt`` lists
the registers patched each way. Guard was planned without this test, and
keeps its plan.

Reused nets
-----------

For the deadline ECO (``--reuse-nets``) a copied cone takes a net of the
layout in place of its own copy where their simulated values are equal, and
the copy stops there. The layout net must be driven by a logic cell of the
same unit, so that the new load does not slow release paths from across the
die. It must have a load, must not be constant in the patterns and must
not load a clock, scan enable or scan input pin. A net of the cone that reads
an added register is always copied, because its difference from a layout
net can lie in values that the random words do not reach, such as a
counter's upper carry. The net's driver is kept by the removal of dead
cells. As for the override gates, equal simulated values are no proof, and
the sign-off's equivalence check proves the result.

Scan
----

For an ECO with scan (deadline), the plan lists every flop to swap to its
scan twin (``DFFHQNxN`` to ``SDFHxN`` of the same threshold): each added
register, and each plain flop of the base's database, which for deadline
are guard's 39 added registers. The added registers are created as
synthesis chose them and swapped in the stage. Each is a ``scan`` line of
``edits.txt``. An ECO on another ECO also lists the cells that its bases
added to the release (``recover`` lines), found by comparing the base's
final netlist with the release's.

The budget in ``plan.txt`` is worked out from the plan before any layout
run, as follows.

================ ==============================================================
Figure           Budget
================ ==============================================================
cells_added      cells of the copied cones, the added registers, the override
                 gates and inverters and the buffers of the nets that drive
                 the gates, plus a quarter for timing repair, and one cell per
                 chain (16 at most) for the ends of chains whose length turns
                 odd
cells_removed    cells swept
cells_moved      the base's flops swapped to scan flops
cells_resized    the base's flops swapped to scan flops and the base ECOs'
                 cells listed for threshold recovery (ECOs with scan only)
nets_rerouted    nets added, removed and changed, the buffered nets, and for
                 each scan flop one chain net added, one split and one leaf of
                 the scan enable tree, and for each swapped flop of the base
                 its data, clock and output nets, plus half of all but the
                 removed nets, for the neighbours that the router moves
================ ==============================================================

A net that drives override gates is budgeted one buffer for every
``ECO_BUFFER_FANOUT`` loads at each level of its tree. The allowances are
``ECO_REPAIR_ALLOWANCE``, ``ECO_ROUTER_ALLOWANCE`` and
``ECO_BUFFER_FANOUT`` in the Makefile.

ECO stage
---------

``flow/eco_functional.tcl`` reads the base's ``final.odb``, takes out
the fill, creates the new cells and nets of ``edits.txt``, moves each
changed register's data input to its new cone and removes the dead cells.
It stops if the cells that it finds dead differ from the plan's, or if an
added register is not on its sibling's clock net. A release net whose
driver has less than 50 ps of setup slack drives the new loads of the
copied cones through a buffer of its own, because repair may not size the
release's driver and the extra loads would slow its paths. With
``ECO_ISOLATE`` set to ``placed`` (deadline), each other release net that
new cells read is judged again once the new cells have their first places:
its release loads are timed on estimated wires before the edit and after
placement, over their worst paths that run through release cells only to an
unchanged pin, and a net whose load would keep less than 50 ps, its
extracted slack less the estimated loss, gets the buffer too, at its
driver. Guard (``driver``) judges the driver's slack only, as its database
was built. The clock leaves that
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
base has moved, changed or gone, other than the swaps and recoveries below,
puts back every base filler that no new cell overlaps, fills the gaps that
are left and writes the database, DEF and netlist.

An ECO with scan calls three procedures of ``flow/eco_scan.tcl``, and the
stage stops before it reads the database if that file or one of the
procedures is missing. Make treats the file as an input of the stage, so
make stops first when it is absent.

================================== ==============================================
Call                               When, and what the stage checks after it
================================== ==============================================
``eco_scan_swap NAMES``            After the new cells have their first places and
                                   before legalisation. Every flop of the plan's
                                   ``scan`` lines must then be its planned twin
                                   with SE connected. Swapped flops of the base
                                   are left free in legalisation.
``eco_scan_stitch NAMES``          After legalisation. Every stitched flop must
                                   read a driven net at SI and be listed in
                                   ``flow/scan_chains.txt``, which the procedure
                                   writes in the release's format. The SI pins of
                                   the stitched flops and of their successors join
                                   the endpoints that repair times, so that hold
                                   in shift mode is repaired on them.
``eco_recover_thresholds NAMES``   After the last route and repair, on the base
                                   ECOs' cells of the plan and every cell that the
                                   stage added or swapped. A recovered cell of a
                                   base ECO may change its master, but keep its
                                   footprint and place. A swap that adds a slew or
                                   load miss in either mode is not kept.
================================== ==============================================

``ECO_ROUTE_THREADS`` sets the detailed router's threads (6 by default, as
in guard's runs).

Sign-off
--------

``signoff/ufd_tile_eco.toml`` (release 1.1) and
``signoff/ufd_tile_eco_deadline.toml`` (release 1.2) include the locked
limits and take the patched netlist as their synthesis netlist. The
``[frozen]`` table starts from the base's final DEF (``build/flow/final.def``
and ``build/eco/guard/flow/final.def``) and keeps the ports, pin shapes and
order, outline, clock tree and placement. The removed cells, the added
registers, which are new sinks on leaf nets of the clock tree, and the
base's flops that move when they are swapped to scan flops are listed
under ``except`` with the reason, and the budget is given as goals, all
below the file's generated line. A swapped flop that keeps its place is
not listed, because the frozen check refuses an exception that matches no
change. The stage lists them in
``flow/swapped_moved.txt``, so ``make eco-config`` and the configuration
check of such an ECO run after its stage. Both configurations hold the guard outcomes of the bench's
rate run as goals. Release 1.2's also asks for at least one window ended by
the deadline in the bench's deadline run (``bench_deadline_windows``). When a patch changes, run ``make eco-config`` and commit
the file, because ``make eco`` fails while the configuration differs from
the plan.

============================ ==================================================
Command                      What it does
============================ ==================================================
``make eco``                 Every step above, for guard.
``make eco-deadline``        The same for guard, then for deadline.
``make eco-config``          Writes the plan's removed cells and budget into
                             the ECO's configuration.
``make signoff-eco``         ``make eco``, then the whole sign-off of the ECO
                             and its own checks.
``make handoff-eco``         The hand-off views of guard's database, in
                             ``build/handoff-eco``.
============================ ==================================================

``make signoff`` builds the databases of releases 1.0 and 1.1 and then
runs ``make signoff-eco ECO_NAME=deadline``. The sign-offs of the earlier
releases are ``make signoff-1v0`` and ``make signoff-1v1``, and
``make handoff`` makes the views of release 1.2.

Limits
------

Guard's added registers are plain flip-flops, as synthesis maps them, and
are left out of the scan chains of release 1.1, which scan testing
therefore does not reach. Release 1.2 swaps and stitches them, with its own
added registers. The stage also keeps each added register
on its sibling's clock leaf as it stands, so the leaf driver sees one more
load and its other sinks shift by a few ps. The stage log reports each
added register's clock arrival against its sibling's.

Release 2.2's trial patch
-------------------------

``eco/partner_reads`` holds an RTL patch that drops the BP's message-bank reads of words that no lane selects, by a second lookup of each lane's edge two stages before the read. It applies after ``eco/deadline``'s patches to the copy under ``build/1ghz_lp/src`` when a build names it (``make lp-gds LP_PATCHES=eco/partner_reads/rtl.patch``). Release 2.2 does not take it, because two of its mutants change no output of the locked testbench and sign-off's mutant bar failed with it (specification, section SRAM accesses).


Release 2.3's ID register
-------------------------

``eco/id_register`` holds the ID register's RTL patch (``rtl.patch``: the word at 0x80, the metal revision's wrapper ``ufd_metal_rev``, its file in the design description and the tie cells' models) and its bench checks (``tests.patch``). Both apply after ``eco/deadline``'s patches to the copy under ``build/1ghz_spare/src``, which release 2.3 synthesises and lays out from scratch, so no ECO stage is involved. A metal-only ECO on release 2.3's routed database that changes the revision also patches ``ufd_metal_rev`` to read the high tie cell and the bench's expected ID (specification, section Spare cells and the metal revision).


Release 2.4's mend
------------------

``eco/pending_window`` holds the pending-window mend (``rtl.patch``: the ingest's open-window trigger and the ID's revision 0x24) and its bench check (``tests.patch``). Both apply after ``eco/id_register``'s patches to the copy under ``build/1ghz_mend/src``, which release 2.4 synthesises and lays out from scratch (specification, section Pending window during a snapshot).

The folder also holds the edit list of the metal-only trial on release 2.3's routed database (``metal.txt``), which ``flow/eco_metal.tcl`` applies. Each line takes a named spare off its ties and wires its pins, or moves one pin to another net. The script refuses a spare that is in use, a new net without one driver and a load, a routing violation and any cell that moved or changed, and writes the final database, DEF and netlist. The trial missed setup by 341 ps, and no make target runs it now. It ran at commit 0613d8e with ``make metal-gds``, whose copy took a metal-revision version of the RTL patch.

