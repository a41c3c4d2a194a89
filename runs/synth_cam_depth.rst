First synthesis and the choice of CAM_DEPTH
===========================================

The full RTL was synthesized through the flow's Yosys at the slow corner with
the project's configuration (flow/config.mk: LVT, RVT and SLVT, no adder map,
``-noabc``), once at each end of the accepted range of ``CAM_DEPTH``.

=========  ============  ================  ===================  ==========
CAM_DEPTH  cells         area (um2)        of which sequential  run time
=========  ============  ================  ===================  ==========
64         63,363        18,056            n/a                  113 s
32         51,591        16,115            4,525                79 s
=========  ============  ================  ===================  ==========

Both areas include the 13 macros (8,331 um2). The plan expected about 38,000
cells at synthesis and 10,000 to 14,000 more from scan, the clock tree and
repair. The count came out higher: the ports and arbiter give about 8,800
cells (a 642-bit skid slot pair a port and the eight-way select into L1), the
packer, flit queue and link output about 11,400, and the combine engine about
16,800 at depth 32 and 28,200 at 64 (unit synthesis to ASAP7 RVT). At depth 64
the placed block would come to about 70,000 instances, at 32 about 53,000, so
``CAM_DEPTH`` is set to 32, the value nearest to 48,000 placed instances.
The bench passes at 32 (all 12 runs, ``flits_per_kcycle`` 250, latency 10).

SLVT cells are 6,134 of 51,578 standard cells at synthesis (11.9%), against
the limit of 35%. The share on the final netlist is not yet measured.

Not run here: synthesis at depths between 32 and 64, since the nearest value
to 48,000 is already at the lower end of the range.
