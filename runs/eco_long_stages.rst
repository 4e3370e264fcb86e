Long-stage drivers in the ECO, trial R11e
=========================================

On run R11's routed database, repair_timing on extracted parasitics only sized gates and swapped pins:
every net across Row B stopped its buffering with RSZ-0075, since the net's Steiner tree runs over the
macro. Weak gates kept driving the row's wires, among them a ``nand3_1`` at 2.07 ns and, on the worst
path, an ``xor2_1`` at 0.91 ns behind the crossing (``runs/routed_r11.rst``).

Trial R11e gave each such stage a strong driver ahead of repair_timing, in both ECO stages (commit
``005d7d9``): every stage on a path within 0.1 ns of failing that took more than 0.4 ns from the
driver's input to the next input, on a net spanning more than 100 um, had its buffer or inverter made
x8, or got a ``buf_8`` beside its gate. The trial ran R11's databases through the changed stages in
scratch build folders at 3 threads, beside run R12's routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - R11 (ECO as committed then)
     - R11e (long stages first)
   * - placement estimate of R11's database before the long-net ECO
     - -1.13 / -5.68
     - -1.04 / -4.11 (33 drivers resized, 49 buffered)
   * - ECO stage, drivers changed
     - none
     - 81 resized, 89 buffered (691 endpoints within 0.1 ns, 242 stages over 0.4 ns)
   * - ECO stage, repair_timing start / end (its own view)
     - -1.870 / -0.305
     - -1.484 / -0.341
   * - ECO stage, extracted after its reroute (WNS / TNS, ns)
     - -0.589 / -8.73
     - -2.638 / -91.55
   * - nets routed again
     - 663
     - 959

The worst path after R11e is the one R11 ended on, ``tap[4]`` ``product[1]`` to ``pair_sums[2][19]``,
but two of its nets across Row B were routed again around the full spine. Their extracted capacitance
at typical rose from 175 to 594 fF (``net38529``) and from 149 to 610 fF (``net38504``), and the gates
behind them took 1.37 ns each. These nets were routed again because a cell on them changed, not
because their drivers were weak.

Conclusion: an ECO on the routed database must not route a net across Row B again, since the spine
is full by then and the incremental global route takes the way round. The long-stage drivers were
taken out of both ECO stages again (commit ``1c6c7cf``). They belong before detailed routing, where
the router places the crossing with the buffer in it; that is not done yet. The hold margin of
0.05 ns and the grouped split of weak drivers' capacitance misses, which came in the same commit,
stay in the flow.

Row crossings kept as routed, trial R12z
----------------------------------------

Run R12's ECO stage, on the RTL with the saved front-end copy, reached +0.020 ns in repair_timing's
own view after resizing 374 cells, and -1.664 ns (TNS -191.3) on extraction once its 828 changed nets
were routed again (``runs/routed_r12.rst``): the same detours as in R11e. Trial R12z (branch
``eco-rows``, commit ``abc6026``, 6 threads, on a copy of R12's routed database) made every net with
pins on both sides of a macro row or inside its band, and every cell on such a net, dont_touch during
the ECO's repairs, so that none of them would be routed again: 2,700 nets and 9,004 cells.

- repair_timing then reached only -1.412 ns (TNS -132.0, 237 endpoints) in its own view, after 947
  resizes and 720 pin swaps: the slow stages of the worst paths are the crossings themselves.
- Hold repair stopped the stage (RSZ-3009 on ``scan_in[3]``, whose loads were all dont_touch).

The trial was stopped there and the branch was not merged. Neither form closes setup in an ECO: the
crossings need their strong drivers before detailed routing.

A probe of the same long-stage drivers on R12's global-route database, with global-route parasitics,
stopped OpenROAD with signal 8 inside insert_buffer's legalization (``dpl::Opendp::pointOffMacro``)
after reading -2.540 ns; it was not pursued. Placing the strong drivers before detailed routing stays
open.
