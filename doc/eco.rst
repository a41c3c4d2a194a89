Kit-update ECO
==============

The kit update arrives after the WCP block has closed. It bans two groups of
cells and raises wire capacitance:

- every SLVT cell with a drive below x1,
- every four-input AOI and OAI cell, in every threshold flavour,
- wire capacitance 10% higher on M1 to M3 and 6% higher on M4 to M7.

The update is taken as an ECO on the closed database. The RTL, the
constraints and the scripts that build the closed database are unchanged,
so ``make`` still rebuilds it. Only standard cells change. Every macro, pin
and the outline stay where they are, and the power grid on M8 and M9 is not
touched.

Deriving the update
-------------------

``scripts/kit_update.py`` reads the installed SS Liberty and writes into
``build/wcp/kit_update``:

================================  ==============================================
file                              content
================================  ==============================================
``banned_cells.txt``              the banned cells, each with the reason
``raised_rc.tcl``                 layer RC for the flow's estimates, capacitance
                                  raised per layer, resistance unchanged
``rcx_patterns_raised.rules``     the kit's extraction rules with the coupling
                                  and fringe capacitance of M1 to M7 raised
================================  ==============================================

A four-input AOI or OAI cell is found from its four inputs and the truth
table of its function, and a drive below x1 from the cell name. The list
holds 103 cells: seven four-input AOI and six four-input OAI cells in each of
the four flavours (LVT, RVT, SLVT and SRAM), and 61 SLVT cells below x1.
``make raise_check`` extracts the same nets of the closed database with the
stock and the raised rules and fails unless each net's capacitance rises by
the share of its wire on each layer group.

Applying it
-----------

``make kit_eco`` runs two rounds of the ECO stage (``flow/eco.tcl``), each
followed by a detailed route in a session of its own (``flow/eco_route.tcl``):

1. Cells. Each banned instance is replaced by allowed cells of the same
   function. A four-input AOI or OAI becomes its AO or OA cell followed by an
   INVx1 of the same flavour. An SLVT cell below x1 would take the smallest
   allowed drive of the same cell, or else the same cell in a slower flavour,
   but the closed database holds none, because the flow never uses drives
   below x1. Only the new cells are legalized, with every other cell
   locked, and only the nets whose pins changed lose their wires.
2. Repair. The routed result of the first round is extracted with the raised
   rules (``flow/eco_spef.tcl``), and slew, capacitance, setup and hold are
   repaired on those parasitics, with the raised layer RC for the estimates of
   the nets that the repair changes. The banned cells stay out of every repair.

The repair runs on extracted parasitics, not on global-route estimates,
because estimates from the global routes of a routed database put the clock
arrivals about 100 ps early and stop repair_design (RSZ-0074). A detailed
route that stops on a pin without an access point (DRT-1231), on a net that
the ECO did not touch, destroys that net's wires and runs again, up to three
times.

The final stage then runs unchanged on the ECO's folder, with the raised
extraction rules, and writes ``build/wcp/kit_eco/final/wcp_eco.*``. The
hand-off views of the ECO database come from ``make eco_views``, and the
abstract and both timing models are committed in ``views/eco``.

Checks
------

``scripts/eco_check.tcl`` fails on any banned instance in the ECO database,
and on any macro whose master, place or orientation differs from the closed
database. ``make eco_check_cases`` shows it failing on two bad inputs, one
banned cell put back and one macro moved by one site. The sign-off of the
ECO (``signoff/wcp_eco.toml``) includes the same locked limits, extracts with
the raised rules at every corner, and holds the ports, pins, pin order,
outline, clock tree and the M8 and M9 layers to the closed database.

Results
-------

The ECO of the closed block has not run yet, because the block's closed
database, the routed result of the repair after routing, does not exist yet. The stages have run end
to end once, on a copy of the first pass's database (run
kit_eco_first_pass), which shows what the update changes on this design:

============================  ==================================================
change                        first pass, trial
============================  ==================================================
banned instances replaced     3,602: OAI22x1 3,530, AOI211x1 39, AOI22x1 15 in
                              RVT, and 18 in LVT and SLVT
cells added, round 1          7,204 (3,602 AO or OA cells and 3,602 INVx1)
cells added, round 2          1,681 (1,582 HB4xp67 hold cells, 99 buffers)
cells resized, round 2        11 (4 of them by threshold flavour)
nets routed again             10,720 in round 1, 3,362 in round 2
============================  ==================================================

Before the repair round the raised capacitance cost 10.7 ps of setup at SS
(WNS -10.7 ps) and left fast-corner hold at -23.9 ps. After it, hold was
-10.4 ps at FF and setup -91.0 ps at SS, on requester inputs where three new
hold cells and their detoured wires meet. So the repair round as it stands
trades setup for hold at the crowded edges; the trial record gives the path.
