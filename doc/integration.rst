Kholm-DEMOD integration notes
=============================

Kholm-DEMOD is hardened as one flat block, ``kholm_demod``, and the hub SoC places four copies of it, one
per sector. These notes give what chip integration needs to place and connect the four copies. Port
behaviour and registers are in the interface document, the block's construction in the specification.

The figures below come from the final routed database of run R12b, which is not signed off. The main
branch now builds run R20, with a clock tree of one branch per band and the path and setup ECOs. Its
sign-off run (``runs/signoff_r20.rst``) leaves only setup in ``func_a`` open, at -0.372 ns at slow, and
gives 101.5 mW on the workload run, 0.183 % of IR drop, 80.2 ps of clock slew and a core tree within both
tree limits (2.442 ns of insertion and 0.357 ns of skew in ``func_a``, ``doc/clock_skew.rst``). The
other figures here, the port margins and mean clock arrivals among them, have not been taken again on
run R20. A signed-off run will replace them.

Views
-----

``make views`` writes the hand-off views into ``views/`` of the build folder from its final database.
Every Liberty model is written in an OpenROAD session of its own, with one corner and one mode loaded.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - View
     - Contents
   * - ``kholm_demod.gds``
     - layout, top cell ``kholm_demod``, with filler cells and without metal fill
   * - ``kholm_demod.lef``
     - abstract: signal pins on Metal3 and Metal4, ``VDD`` and ``VSS`` on TopMetal1, obstructions over
       the whole block on Metal1 to Metal5
   * - ``kholm_demod_MODE_CORNER.lib``
     - timing models for ``func_a``, ``func_b`` and ``shift`` at ``slow``, ``typ`` and ``fast``, nine
       files, with ``VDD`` and ``VSS`` as supply pins
   * - ``kholm_demod.v``
     - final netlist, scan included, without filler cells
   * - ``kholm_demod_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``kholm_demod_func_a.sdc``, ``_func_b.sdc``, ``_shift.sdc``
     - sign-off constraints by mode, drivers, loads and derates included
   * - ``doc/pin_order.csv``
     - pin order with direction, side, order along the side, layer and position
   * - ``doc/clock_skew.rst``
     - skew and insertion delay per mode over every clock sink

A model of one mode is valid only in that mode. In ``func_a`` the sample, map and decision ports are timed
on ``clk_a``, in ``func_b`` on ``clk_b``, and in ``shift`` every port is timed on ``scan_clk``.

The views, the pin order and the skew table are generated from a build folder:

.. code-block:: text

   make views
   $PYTHON_EXE scripts/read_views.py build/kholm_demod
   openroad -no_init -exit -python scripts/pin_order.py build/kholm_demod --run RNN
   python3 scripts/skew_doc.py build/kholm_demod --run RNN

``scripts/read_views.py`` reads every view back with the tool that uses it: the LEF, the nine Liberty
files and the netlist with each SPEF and SDC in OpenROAD, the GDS in KLayout. It writes
``reports/read_views.txt`` in the build folder and fails on a missing file, a tool error, pin counts
that differ between LEF, Liberty and netlist, a loaded net without parasitics, an obstruction above
Metal5, a supply pin off TopMetal1, a shape on TopMetal2, or a GDS outline that differs from the LEF.
On run R12b's views it passed. It read 219 signal pins in the LEF (89 on Metal3, 130 on Metal4), in
each of the nine models and in the netlist, 737 timing arcs in each functional model and 732 in each
``shift`` model, 93,867 instances and 93,923 nets with parasitics on every loaded net at each corner, and
34 layers in the GDS, none of them TopMetal2.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Item
     - Run R12b
   * - die (LEF size, GDS outline)
     - 1,938.24 x 1,394.82 um
   * - die area
     - 2.703 mm², 10.81 mm² for four copies
   * - core
     - 1,918.08 x 1,372.14 um
   * - core to die edge
     - 10.08 um west and east, 11.34 um north and south

The outline was fixed at RTL freeze and does not change in later runs. Run R12b has the same outline as
runs R11 and R12a.

- The block may be placed in R0, MX, MY or R180. It must not be turned by 90 degrees, because its
  TopMetal1 supply straps must stay vertical under the SoC's horizontal TopMetal2, and its side pins are
  on the horizontal Metal3 and its north and south pins on the vertical Metal4.
- Every edge carries pins, so we ask for a placement halo of 10 um on every edge, the rule the block
  uses at its own macros' pin edges. SoC cells placed closer block the pin escapes.
- The LEF obstructs Metal1 to Metal5 over the whole block. TopMetal1 is free between the straps and
  TopMetal2 is free everywhere, so SoC routes can cross the block on those two layers only.

Pins and neighbours
-------------------

The pin sides follow the data flow of the floorplan in the specification. Each copy faces its own
sector's neighbours. In a copy mirrored about its vertical axis (MY) west and east change places, so its
capture block and FEC decoder must change sides with them.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 10 18

   * - Edge
     - Neighbour
     - Pins (position along the edge in um)
     - Layer
     - Count (run R12b)
   * - west
     - ADC capture block; SoC test access
     - ``smp_valid`` and ``smp_data`` (636 to 1,054); ``test_mode`` (207), ``scan_en`` (255) and the
       eight scan chains' ends (110 to 1,074)
     - Metal3
     - 61
   * - east
     - FEC decoder, across a channel
     - ``dec_ready`` (541), ``dec_valid`` (561), ``dec_data`` (580 to 1,069)
     - Metal3
     - 28
   * - north
     - MAC scheduler; AHB fabric
     - ``map_valid``, ``map_data`` and ``map_ready`` (23 to 233); AHB-Lite (239 to 816) with ``hclk``
       (391) and ``hresetn`` (397)
     - Metal4
     - 126
   * - south
     - clock synthesizers, reset and test clock
     - ``rst_n`` (857), ``clk_a`` (932), ``clk_b`` (1,007), ``scan_clk`` (1,081)
     - Metal4
     - 4

Positions count from the die's south-west corner, along y on the west and east edges and along x on the
north and south edges. They are those of run R12b, which places every pin where runs R11 and R12a did.
``doc/pin_order.csv`` lists every pin with its exact position. It is generated by
``scripts/pin_order.py`` from the final database of run R12a and matches the LEF of run R12b. The south
pins sit in the central spine, straight below the core clock root, so the SoC should bring the clocks in
from the south.

Two inputs have no logic behind them in run R12b: ``htrans[0]``, because a transfer is recognized by
``htrans[1]`` alone, and the overrange bit ``smp_data[40]``. Both must still be driven.

Power
-----

The block's supply pins are vertical TopMetal1 straps over the full die height. Metal5 straps run
horizontally underneath, and the SRAMs are fed through their Metal4 supply pins. TopMetal2 belongs to
the SoC.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Item
     - Run R12b
   * - straps
     - 26 ``VDD`` and 26 ``VSS``, 2.2 um wide, 1,394.82 um long
   * - strap pitch of each rail
     - 75.6 um, with one step of 64.74 um at the west end (``VSS``) and the east end (``VDD``)
   * - first strap centre
     - ``VSS`` at x 16.08 um, ``VDD`` at x 43.02 um
   * - power on the workload run, typical, ``func_a`` (sign-off run R12a)
     - 99.5 mW, 82.9 mA at 1.2 V (398 mW for four copies)

The SoC joins every strap of both rails from a horizontal TopMetal2 grid. The block's drop was computed
with an ideal supply at each of its 78 pin shapes per rail (26 straps with their ends), so a strap that
the SoC leaves unconnected invalidates the figures below.

Static IR drop is limited to 3 % per rail from the SoC's supply to the cells, and the drops of the SoC
grid and the block grid add. The block uses this share of it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Run R12a (sign-off)
     - Run R11 (sign-off)
     - Left to the SoC (run R12a)
   * - ``VDD``
     - 0.128 % (1.54 mV)
     - 0.120 %
     - 2.872 %
   * - ``VSS``
     - 0.127 % (1.53 mV)
     - 0.130 %
     - 2.873 %

We propose to hand the SoC 2.5 % of the limit and keep 0.5 % for the block, about four times its run
R12a figure, so that later runs of the block fit without a new agreement.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Port
     - Source
     - Period
     - Rule
   * - ``clk_a``
     - plan A synthesizer output
     - 7.2727 ns (137.5 MHz)
     - must run whenever ``PLAN`` can change
   * - ``clk_b``
     - plan B synthesizer output
     - 9.0909 ns (110 MHz)
     - asynchronous to ``clk_a``, must also run whenever ``PLAN`` can change
   * - ``hclk``
     - AHB fabric clock
     - 13.3333 ns (75 MHz)
     - asynchronous to both
   * - ``scan_clk``
     - tester, through the SoC's test access
     - 40 ns (25 MHz)
     - used only with ``test_mode`` high

The block selects ``clk_a`` or ``clk_b`` through its glitch-free switch and hands over between the
edges of both, so both synthesizers must run during a plan switch. The zero-delay simulation of the
RTL switch (``scripts/clock_switch_sim.py``, 400 switches at random relative phase, run before the
sign-off of run R12b) measured a shortest pulse of 3.636 ns at the switch output and a longest switch
of 3.99 ``clk_b`` cycles. The timed simulation on run R12b's final database
(``scripts/clock_switch_timed_sim.py``, 400 switches at each corner) measured a shortest pulse of
3.612 ns at the switch output, 3.552 ns at the test mux output and 3.532 ns at the first tree buffer,
and a longest switch of 4.412 ``clk_b`` cycles at slow (4.150 at fast), with every edge from the
selected source and none from the other. The check passes at both corners (``doc/clock_switch.rst``).

The Liberty models carry the clock latency as minimum and maximum clock-tree arcs. The mean arrival at
the port registers, the latest arrival at any sink and the skew of each tree are:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - Clock (mode), tree
     - Mean at port registers, slow (ns)
     - Mean at port registers, fast (ns)
     - Latest sink, slow (ns)
     - Skew, slow (ns)
     - Limit, insertion / skew (ns)
   * - ``clk_a`` (``func_a``), core
     - 2.050
     - 0.924
     - 2.905
     - 0.903
     - 2.7 / 0.6
   * - ``clk_b`` (``func_b``), core
     - 2.120
     - 0.966
     - 2.927
     - 0.903
     - 2.7 / 0.6
   * - ``hclk`` (``func_a``, ``func_b``), AHB
     - 1.144
     - 0.484
     - 1.257
     - 0.101
     - 2.7 / 0.6
   * - ``scan_clk`` (``shift``), core and AHB
     - 2.242
     - 1.004
     - 3.011 (core), 1.923 (AHB)
     - 0.903 (core), 0.101 (AHB)
     - none in ``shift``

The means are from sign-off run R12a, the latest arrivals and skews from ``doc/clock_skew.rst`` (run
R12b). In run R12a every port register lies within 0.102 ns of the mean at slow in the functional modes
and within 0.623 ns in ``shift``. The means have not been measured on run R12b, whose repeaters make the
latest core sink 0.113 ns later in ``func_a`` and 0.061 ns later in ``func_b`` than in run R12a. The core
tree is above the 2.7 ns insertion limit and the 0.6 ns skew limit in both plans (see Status).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Port
     - Assertion
     - Release
     - Timing
   * - ``rst_n``
     - asynchronous, active low
     - at any time, synchronized inside on the active core clock and on each switch leg
     - none at the port, which must be free of glitches
   * - ``hresetn``
     - asynchronous, active low
     - on a rising edge of ``hclk`` by the AHB fabric, since the slave has no release synchronizer
     - as an AHB input, 6.0 ns

- ``rst_n`` alone resets the core and stops the core clock while it is low. ``hresetn`` alone resets the
  AHB slave. Either alone keeps the sector configuration, so a sector keeps its channel plan.
- Both low together, however briefly, reset the sector configuration, and the core restarts on ``clk_a``.
- In ``test_mode`` every reset synchronizer is bypassed, and the tester drives both resets on
  ``scan_clk``.

The interface document (Resets) gives what each reset alone does and the first access after it.

Plan switch
-----------

Software starts a switch by writing ``PLAN``. The block then runs the sequence of the interface document
(Plan switch), which the SoC sees as follows:

#. ``STATUS[1]`` reads 1. Within 16 core clocks the block closes its map port and stops taking samples.
#. On the old clock the block closes every open burst and delivers every waiting decision word.
#. The core clock moves to the new synthesizer. It stops for at most eight ``clk_b`` cycles.
#. ``STATUS[1]`` falls once the core runs on the new clock, within 200 ``hclk`` cycles of the write
   with ``dec_ready`` high.
#. The capture block, the MAC and the FEC decoder of that sector change to the new clock. The capture
   block then sends a frame strobe on it, and the first strobe taken reopens the map port.

The neighbours must keep the old clock until ``STATUS[1]`` reads 0 and must run on the new clock before
the strobe is sent. A ``rst_n`` during the drain ends it, so the FEC decoder must follow the new clock
before ``rst_n`` rises.

Port budgets
------------

The budgets are the specification's, as the sign-off constraints set them. They count from the mean
clock arrival at the block's port registers (table above), not from the clock pin. A neighbour whose
registers are clocked at that mean arrival may use the input budget from its clock edge to the block's
pin, and has the output budget from the block's pin to its own register, setup included.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 14 20

   * - Ports
     - Edge
     - Direction
     - Plan A (ns)
     - Plan B (ns)
     - Load
   * - ``smp_valid``, ``smp_data``
     - west
     - in
     - 2.9
     - 3.6
     - ``buf_2`` driver
   * - ``dec_ready``
     - east
     - in
     - 3.6
     - 4.5
     - ``buf_2`` driver
   * - ``dec_valid``, ``dec_data``
     - east
     - out
     - 3.6
     - 4.5
     - 20 fF
   * - ``map_valid``, ``map_data``
     - north
     - in
     - 3.3
     - 4.1
     - ``buf_2`` driver
   * - ``map_ready``
     - north
     - out
     - 3.3
     - 4.1
     - 10 fF
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn``
     - north
     - in
     - 6.0 on ``hclk``
     - 6.0 on ``hclk``
     - ``buf_2`` driver
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - north
     - out
     - 6.0 on ``hclk``
     - 6.0 on ``hclk``
     - 10 fF
   * - every port in ``shift``
     - all
     - both
     - 10.0 on ``scan_clk``
     - 10.0 on ``scan_clk``
     - 10 fF, 20 fF east

- The constraints assume every input is driven by ``sg13g2_buf_2``.
- The minimum delay is 0 ns on every port. A neighbour on a clock balanced to the mean arrival must
  therefore change a block input no earlier than that arrival, and it sees a block output change no
  earlier than that arrival either.
- ``test_mode``, ``scan_en`` and ``scan_in`` are held low in both functional modes.

In sign-off run R12a every output meets its budget at every corner, with 0.065 ns to spare at worst
(``hrdata[11]`` in ``func_a`` at slow). Output hold has at least 0.104 ns in the functional modes and
0.086 ns in ``shift`` (``hresp`` at fast). The read-back of run R12b's views finds 0.205 ns of setup
slack on the paths from the inputs and 0.065 ns on the paths to the outputs in ``func_a`` at slow.

Test
----

``test_mode`` switches both clock trees to ``scan_clk`` and bypasses the reset synchronizers, and
``scan_en`` selects shift. Both are static in the functional modes. ``scan_out`` is gated by
``test_mode``, so it stays low in functional use. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, all on the west edge:

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 26

   * - Chain
     - Tree
     - Flops (run R12b)
     - Ends at y (um)
   * - 0
     - core
     - 1,044
     - 110.04, 158.34
   * - 1
     - core
     - 1,045
     - 303.24, 351.54
   * - 2
     - AHB
     - 259
     - 536.76, 546.84
   * - 3
     - core
     - 1,045
     - 556.50, 566.58
   * - 4
     - core
     - 1,044
     - 576.66, 586.32
   * - 5
     - core
     - 1,044
     - 596.40, 606.48
   * - 6
     - core
     - 1,045
     - 616.14, 626.22
   * - 7
     - core
     - 1,045
     - 1,063.86, 1,073.52

In run R12b the chains hold 7,571 flops, as in run R12a and 52 more than in run R11. The longest chain
sets a load of 1,045 ``scan_clk`` cycles, 41.8 us at 25 MHz. No chain crosses between the core and AHB
trees, so none needs a lockup latch.

Non-scan flops
~~~~~~~~~~~~~~

In run R12b the eight flops of the clock switch are the only flops outside the chains. They run on
``clk_a`` and ``clk_b``, which the tester does not drive, and are covered by the switch simulation and
the functional testbench:

- ``u_clock_switch.enable_a``, ``enable_b``, ``meta_a``, ``meta_b`` (falling edge of their leg's clock)
- ``u_clock_switch.u_reset_a.meta``, ``u_reset_a.release_n``, ``u_reset_b.meta``, ``u_reset_b.release_n``
  (reset release of each leg)

Software
--------

- No reset changes the tap and state memories. Software writes the default words of the interface
  document to every terminal before its first burst.
- A ``PLAN`` write starts the drain and switch sequence. ``STATUS[1]`` reads 1 until the block has
  reopened its ports on the new clock.

Status
------

These misses of run R12b concern integration. The figures are from the sign-off command on run R12b
unless the row names another source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run R12b
     - Limit
   * - setup in ``func_a`` at slow, from the equalizer's ``error_first`` to the product sum of
       ``tap[0]``
     - -0.877 ns, 210 endpoints (the flow's final report also reads -0.877 ns)
     - 0 ns
   * - core-tree insertion at slow (``doc/clock_skew.rst``)
     - 2.905 ns (``func_a``), 2.927 ns (``func_b``)
     - 2.7 ns
   * - core-tree skew at slow (``doc/clock_skew.rst``)
     - 0.903 ns in both plans
     - 0.6 ns

The clock-pin slew at the clock switch's ``clk_b`` reset synchronizer, 154.2 ps at typical against
150 ps in run R12a (2 of 7,579 pins), is met in run R12b, where the sign-off clock check finds no clock
pin over its limit. On run R12b sign-off also finds every hold and removal check met, no pin over its
slew, capacitance or fanout limit, and the testbench passing on the RTL and at gate level.

Removal of ``hresetn`` meets its check in run R12a, with at least 0.272 ns at fast. The hold and
``rst_n`` removal misses and the capacitance pin of run R11 are closed in run R12a, with hold at least
0.051 ns and ``rst_n`` removal at least 0.185 ns at fast and no pin over its capacitance limit. The
testbench run ``short_bursts`` passes on the RTL and both netlists of run R12a. Only slack and clocks are
open in sign-off run R12a.

The constraint views source the sign-off command's port-budget procedures (``at_mean_arrival``), so
they read only where that command is installed. The Liberty models do not need it, because they time
the ports from the clock pins.
