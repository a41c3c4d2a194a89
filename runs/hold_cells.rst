Where the hold cells sit (probe on run hold_v1)
===============================================

The block of run hold_v1 has 6,159 hold cells among 64,519 placed cells.
Earlier notes put them down to the clock tree's spread. Two probes on run
hold_v1's final database check that claim by asking where each hold cell
sits and how its registers are clocked.

* ``runs/hold_cells.tcl`` reads only the database (9_final.odb). It follows
  each hold cell's chain of buffers and hold cells upstream to its source
  and downstream to the pins where the chain ends.
* ``runs/hold_capture.tcl`` times the final database with its SPEF, at the
  fast corner alone, in the functional mode (constraints/func.sdc). For
  the registers behind each kind of chain, it reads the clock arrival at
  the register and the hold slack at its D pin. It reached the same worst
  hold slack as sign-off, +10.0 ps.

Both ran in 1 to 2 minutes on 1 and 2 threads.

Result
------

Every hold cell is an HB4xp67. The flow offers HB1 to HB4, and repair took
only the largest.

===============================  ======  =============================================
chain fed from                   cells   registers behind it: clock arrival against
                                         the mean of all 15,518 flops (246.9 ps at FF)
===============================  ======  =============================================
input port                       3,593   5,114 flops, median -1.7 ps (10% at -9.4,
                                         90% at +14.9 ps)
a flop                           2,175   2,796 flops, median +5.5 ps (-9.0 / +23.2)
a macro's output                 218     654 flops, median -0.4 ps (-17.7 / +9.1)
other logic                      173     185 flops, median +20.6 ps (-1.4 / +25.2)
===============================  ======  =============================================

"Registers behind it" counts the flops that can be reached from the chain's
end through buffers and up to four gates, so one chain can count several
flops. Where the chains end (the probe's own lines):

.. code-block:: text

     chain ends at flop D                                     3633
     chain ends at flop D + gate, then flop                     12
     chain ends at flop SI                                      36
     chain ends at flop SI + gate, then flop                     1
     chain ends at gate, then deeper                            18
     chain ends at gate, then deeper + gate, then flop          15
     chain ends at gate, then flop                            2111
     chain ends at gate, then flop/macro                        12
     chain ends at gate, then macro                            320
     chain ends at macro                                         1

"deeper" means no flop, macro or port within four gates. Only 333 cells
lead to a macro input, because the tree stage clocks the macros ahead of
the registers that drive them.

Cause
-----

58% of the hold cells, 3,593, sit on input-port paths. The constraints
launch each input of the core clock at the mean clock arrival, and each
AHB input at the mean fabric-clock arrival, with a minimum input delay of
0. The registers that capture these inputs are clocked at the mean
too (median -1.7 ps). So one of these paths needs the 8 ps of hold
uncertainty, the register's hold time and the flow's 10 ps hold margin on
top of the input buffer's delay, and one or two HB4xp67 cells give it. In
the sampled requester paths, such as ``req0_data[445]`` to
``u_req_port0.g_entry[1].entry_data[445]``, two cells gave +43.6 ps at FF.
That part of the count comes from the port budget and the margins. It
does not come from the tree's spread.

The 2,175 cells behind flops have registers a median of 5.5 ps after the
mean, and the flop-to-flop paths are short (the D hold slack of those
registers has a median of +61.3 ps). This probe did not read the launching
registers' arrivals, so it does not say how much of that part the tree's
skew (86.9 ps in run hold_v1) causes.

Consequences
------------

* The README's note that the hold cells "follow from the tree's spread"
  was wrong for most of them. The README now gives this split.
* What could lower the count has not been tried, and each option changes
  the design or its margins: port registers clocked ahead of the mean
  (the tree stage's port-register move, which now only pulls registers
  within 55 ps of the mean), a smaller flow hold margin at the ports, or
  smaller hold cells for paths that are only a few picoseconds short.
