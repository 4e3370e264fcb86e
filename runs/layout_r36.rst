Runs R36a and R36b: the mended RTL through detailed routing
===========================================================

Both runs build the RTL of issue 36's mend (commit ``687edc2``: 89,076 cells synthesized, floorplan
65.7 %) at 8 threads in build folders of their own, from synthesis on. R36a takes the first form of the
band sizing (commit ``3c6402a``), R36b the committed flow (commit ``2f8cfc1``, with the pin order of
``16ec9fc``). Neither runs the ECO stages, so neither has a sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R36a
     - R36b
   * - E1 / E2 / E3 (um)
     - 241.92 / 589.68 / 90.72
     - 253.26 / 578.34 / 90.72
   * - E1 / E2 / E3 share of the cell area
     - 25.3 / 39.6 / 35.1 %
     - 26.3 / 40.1 / 33.6 %
   * - ``taps/sides`` on the placed database
     - fails: taps 4 to 7 up to 16.5 % of their registers above Row B
     - passes: 2.8 % at worst
   * - setup at placement (TNS)
     - -0.773 ns (-89.3 ns)
     - -0.991 ns (-180.7 ns)
   * - setup after the clock tree (TNS)
     - -1.058 ns (-14.5 ns)
     - -0.529 ns (-31.3 ns)
   * - global route
     - no overflow, 7.77 m of wire
     - no overflow, 7.71 m of wire
   * - setup at the end of the global route stage (TNS), hold
     - -2.664 ns (-1,627.4 ns), hold +0.042 ns fast
     - -2.590 ns (-1,578.8 ns), hold +0.050 ns fast
   * - cells and cell area after global route
     - 115,611, 1,682,702 um2 (78.8 % of the core less macros)
     - 115,537, 1,681,760 um2 (78.7 %)
   * - detailed routing
     - 3,103 s; 34,956 violations in the first pass, 0 at the end; 0 antenna violations
     - 0 violations after about 45 minutes, 19 antenna violations; the antenna repair's incremental
       global route then stops with GRT-0183 (heap underflow) on net ``net36547`` after 26 diodes,
       with five repair iterations and again with one, so no routed database is written
   * - setup at the end of the route stage (TNS), hold
     - -2.294 ns (-679.7 ns), hold -0.052 ns fast
     - not reached

What the runs show:

- R36b's detailed routing converges as R36a's did, but its antenna repair crashes the global router
  (GRT-0183). Just before it the router disables a non-default rule on ``net48348`` to relieve
  congestion. The tool notes give a cure for the same error on a clock net: take the tree's
  non-default rules off before the repair. That is not yet tried, and until it is the route stage of
  the committed flow does not finish on this RTL.

- With the bands sized from the netlist, the mended RTL routes globally and in detail with no overflow
  and no violation, where R34b's global route did not converge. R36a routes clean although E1 is a row
  too short and taps 4 to 7 rise partly above Row B, so the window that ``taps/sides`` guards is not the
  only one that routes; the committed flow keeps that item.
- Setup is the open part. R36a's worst path after the tree and at global route is the carrier loop's
  NCO accumulation, ``accumulate_delayed`` to ``u_nco.phase[22]``: about 45 gates of 1x and 2x cells,
  -1.02 ns after the tree, with the launch clock 0.20 ns later than the capture clock. In R36a the
  burst queue's head view also reaches the state store's write data (``head_hot`` to ``data_q``,
  -1.88 ns at global route) through placement buffers across the die, since burst control sits in the
  top of E2 and S in Row D. In R36b the worst endpoints at global route are the NCO phase (-2.01 ns in
  clk_a), the write side's restore word (-1.67 ns), the interpolator and the read side's in-flight
  count; by count of the 400 worst clk_a endpoints, 220 are in the equalizer, 37 in timing recovery and
  33 at the symbol buffer's ports.
- The layout picture of R36a's routed database shows burst control's registers (the 32-record queue
  above all) spread over the whole of E2 and into E1, not held near E3 and S, which is where the head
  view's long wires come from.
- The sign-off command's rtl check alone, on R36a's routed database with the synthesized netlist,
  passes 7 of 7 items in 295 s (90 of 33,751 compare points rest on 20,000 random cycles, the rest
  proved).
- N1 (16 records) read -1.958 ns (TNS -923.7 ns) at the same point, and the ECO stages of R32 and R33
  closed from there. These runs start about 0.6 ns and 650 ns of TNS further out, and the ECO stages
  took about 3.2 hours in R33, so a full layout with sign-off needs a session of its own from the
  start, or RTL stages on the NCO accumulation and the queue's head view first.
