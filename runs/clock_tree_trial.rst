Clock tree built from the floorplan (trial)
===========================================

The clk tree of the third pass is the tree builder's. It treats the 58
register clock gates as macro sinks, so they get one H-tree and the 1,967
ungated registers another, joined at the first trunk buffer. The ungated
side is padded with six delay buffers (about 160 ps, none of it shared),
and each gate is an ICGx1 followed by its own four-level tree. Two registers
part 73 to 188 ps into a latency of about 360 ps, 10 to 13 cells deep.

Tree tried
----------

The stage script of the trial is runs/clock_tree_trial.tcl, a copy of
flow/cts.tcl with the tree replaced (run it as the cts stage in a folder of
its own). hclk keeps the tree builder. For clk:

* leaf BUFx12 buffers of about 16 registers each under every gate, found by
  median splits, and at most four BUFx24 branch buffers above them, placed
  halfway between their leaves and the gate;
* each register gate resized to ICGx5_SL and moved to the centre of its
  branch buffers, so that every gated branch is gate, branch, leaf;
* the 32 CAM-entry and 8 read-queue gates (about 60 registers each) share
  ten extra buffers, four gates each, to make up their lighter load;
* the ungated registers in four groups under a BUFx24 standing for a gate;
* a pin buffer, one trunk BUFx24 every 90 um, a root, then 4 and 16 taps,
  each at the centre of the roots below it;
* the eight requester-entry gates one level higher, about 20 ps at SS ahead
  of the mean, for the requester inputs' hold.

Results
-------

Both trees were built on the third pass's placement with the grid's new V1
bands (4 threads for the tree stage, 8 for the route). Figures at the tree
stage use placement parasitics with the M5 clock-wire setting.

=============================================  ================  =================
figure                                         third pass tree   trial tree
=============================================  ================  =================
insertion at SS, mean register arrival         374 ps            312 ps
insertion at FF, mean                          231 ps            203 ps
register arrival spread at SS (tree stage)     81 ps             73 ps
uncommon clock path on worst hold paths, mean  73 ps             58 ps
clk buffers                                    1,888 + 1,226     1,148
                                               dummy loads
hold endpoints under 10 ps at FF, before       5,623             4,256
repair (tree stage)
hold buffers of the tree stage                 3,347             2,712
clk pins over 60 ps at SS (tree stage)         4 (11 after       21
                                               repair)
register arrival at SS, global route           383.8 to 505.3    285.5 to 486.4
clk pins over 60 ps, global route              56                88
setup WNS at SS after global-route repair      -1.2 ps           -24.8 ps
hold WNS at FF after global-route repair       -7.1 ps           -68.3 ps
hold buffers of the global-route repair        819               19 (RSZ-0064)
=============================================  ================  =================

The trial tree is better at the tree stage on every count but slew, and
worse at global route:

.. code-block:: text

   groute: slow setup WNS -24.8 TNS -53.6, slow hold WNS -17.9 TNS -44.2, fast setup
     WNS 325.2 TNS 0.0, fast hold WNS -68.3 TNS -7150.2, clk arrival at slow 285.5 to
     486.4 mean 339.5 ps, slew worst 174.8 ps at clkleaf_g57_15/A, 88 pins over 60 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With global routes in place of the placement estimate, the branch wires of
the large gates grow, and leaf inputs reach 175 ps of slew, so the spread
widens from 73 to 200 ps. Hold repair then stopped after 19 buffers with
1,166 endpoints found. The run was stopped before detailed routing.

Open
----

The branch buffers of the large gates (the L3 gate with 817 registers, and
the link-output gates, whose registers run the height of the east edge) need
a further level or a drive sized from routed wire, and the tree must be
judged on global-route parasitics before it is taken. About 3,300 of the
remaining hold endpoints at the tree stage are requester inputs whose check
shares no clock path with the mean-arrival reference, so 5% OCV falls on the
whole latency (about 20 ps at FF); a lead of about 30 ps at FF on ports 0
and 2 would close them, within the 62.5 ps port-register limit. Not
measured: detailed routing, extracted or sign-off timing, TT, the sign-off
port-register check, congestion and equivalence.
