Hand-off views of the kit-update ECO database
=============================================

Generated files. ``make eco_views_commit`` writes them with ``flow/views.tcl`` from the ECO's
final database (``build/wcp/kit_eco/final/wcp_eco.odb`` and its parasitics, extracted with the
raised extraction rules of the kit update) and copies them here:

- ``wcp.lef``: abstract of the block, from ``write_abstract_lef -bloat_occupied_layers``, with the
  M7 obstruction rewritten as the pieces between the reserved M7 bands.
- ``wcp_slow.lib``: timing model at SS, from ``write_timing_model`` with only the SS libraries loaded.
- ``wcp_fast.lib``: timing model at FF, from ``write_timing_model`` with only the FF libraries loaded.

Each timing model is written in a session of its own, from the functional-mode constraints without
the ports' driving cell. The sign-off of the ECO (``signoff/wcp_eco.toml``, item ``rebuilt``)
compares these files with the ones that the same ``make signoff`` has just built. Do not edit them
by hand: run ``make eco_views_commit`` after a change of the ECO database and commit the result.
