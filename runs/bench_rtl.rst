Bench, mutants and coverage on the RTL
======================================

``signoff run signoff/wcp.toml --only lock,design,bench,mutants,coverage`` at
``CAM_DEPTH`` 32, after the flush and victim fixes.

=================  ==============================================
check              result
=================  ==============================================
bench              12 of 12 runs pass, 38 s
flits_per_kcycle   250 (``+test=workload``)
latency            10 cycles (``+test=latency``)
coverage           lines 99.79%, branches 99.67%
mutants            28 of 30 caught over all modules, 19 of 20 in
                   control logic (bar 26 and 14)
=================  ==============================================

The first runs on the integrated RTL failed. Every run stopped on the
tracker's ``free_count_exact`` assertion before reset had acted, because the
reset synchronizer's flip-flops start at zero, which meant "not in reset".
The synchronizer now holds the active-low level. Then ``+test=resources``
lost four partial writes, and ``+test=random +seed=16`` two:

::

    BENCH FAIL cycle 5171: 4 requests not sent after 4000 cycles:
        write port 2 tag 829 meta 0 line 000010009e mask 000000000000ffff (cycle 1038)

A flush closed only the entries open when it reached the tracker, so writes
still in the ports or lookup stages opened entries after it and, with the age
close off, never left. The flush now closes every open entry a second time
once the requests accepted before the AHB access completed have passed L3.
A second fault showed on further seeds: victims were closed while closed
entries were about to free themselves, which split write pairs into partial
lines. Random seeds 11 to 260 pass after both fixes.

The first mutant run caught 26 of 30 and 16 of 20, with eight survivors. Five
got directed checks. Three remain and are listed with their reasons:

- the arbiter's age matrix term ``~fresh[i]``: it costs one lookup cycle when
  two heads arrive at empty ports in one cycle, and no order or latency limit
  at the ports changes,
- the bridge's ``request_seen_low``: it differs only if a request is still
  high when the core leaves a reset of less than the specified minimum length,
- the packer's ``choice_partial`` term: no input reaches a state in which it
  decides the result.
