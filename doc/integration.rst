Kholm-DEMOD integration notes
=============================

Kholm-DEMOD is hardened as one flat block, ``kholm_demod``, and the hub SoC places four copies of it, one
per sector. These notes give what chip integration needs to place and connect the four copies. Port
behaviour and registers are in the interface document, the block's construction in the specification.

The block that the main branch builds is run R30c, whose RTL also holds the quiet-window correction
and which the sign-off command passes (``runs/signoff_r30c.rst``): setup +0.046 ns at slow in plan A,
hold +0.043 ns at worst, 102.2 mW on the workload run, IR drop 0.121 %, clock insertion 2.558 ns and
skew 0.301 ns on the core tree. Its ports, pins and outline equal R29's (``doc/pin_order.csv``). The
figures below were not taken again from R30c: they come from the final routed database of run R29 and
from its sign-off run, unless a figure names another run, and are to be read as R29's. Run R29 builds the
RTL with the plan-switch drain fix through the whole flow, and its setup stage times the input-port
paths as sign-off does (runs R28 and R28b). The sign-off command gives SIGNOFF PASS on run R29, and
every timing, power and layout figure given here meets its limit. Every port meets its budget at every
corner, including ``dec_ready``, which missed its plan A budget in runs R20 and R24 (see Port budgets).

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
   python3 scripts/integration_figures.py build/kholm_demod --run RNN

``scripts/read_views.py`` reads every view back with the tool that uses it: the LEF, the nine Liberty
files and the netlist with each SPEF and SDC in OpenROAD, the GDS in KLayout. It writes
``reports/read_views.txt`` in the build folder and fails on a missing file, a tool error, pin counts
that differ between LEF, Liberty and netlist, a loaded net without parasitics, an obstruction above
Metal5, a supply pin off TopMetal1, a shape on TopMetal2, or a GDS outline that differs from the LEF.
On run R29's views it passed. It read 219 signal pins in the LEF (89 on Metal3, 130 on Metal4), in
each of the nine models and in the netlist, 737 timing arcs in each functional model and 732 in each
``shift`` model, 94,218 instances and 94,493 nets with parasitics on every loaded net at each corner, and
34 layers in the GDS, none of them TopMetal2.

``scripts/integration_figures.py`` prints the figures of these notes as reStructuredText tables and
lines that name the run. It reads the build folder (reports, views and final database) and the sign-off
output of that build, ``signoff/kholm_demod`` beside the build folder unless ``--signoff`` names another.
It fails on a missing file, a line that it cannot parse, a sign-off report made from another final
database, or a port slack that differs from the sign-off command's own item.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Item
     - Run R29
   * - die (LEF size, GDS outline)
     - 1,938.24 x 1,394.82 um
   * - die area
     - 2.703 mm², 10.81 mm² for four copies
   * - core
     - 1,918.08 x 1,372.14 um
   * - core to die edge
     - 10.08 um west and east, 11.34 um north and south

The outline was fixed at RTL freeze and does not change in later runs. Run R29 has the same outline as
runs R20 and R24.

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
     - Count (run R29)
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
north and south edges. They are those of run R29, whose LEF view has the same pin shapes as those of runs
R20 and R24. ``doc/pin_order.csv`` lists every pin with its exact position. It is generated by
``scripts/pin_order.py`` from the final database of run R29 and matches its LEF view.
The south pins sit in the central spine, straight below the core clock root, so the SoC should bring the
clocks in from the south.

Two inputs have no logic behind them in run R29: ``htrans[0]``, because a transfer is recognized by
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
     - Run R29
   * - straps
     - 26 ``VDD`` and 26 ``VSS``, 2.2 um wide, 1,394.82 um long
   * - strap pitch of each rail
     - 75.6 um, with one step of 64.74 um at the west end (``VSS``) and the east end (``VDD``)
   * - first strap centre
     - ``VSS`` at x 16.08 um, ``VDD`` at x 43.02 um
   * - power on the workload run, typical, ``func_a`` (sign-off run R29)
     - 101.6 mW, 84.7 mA at 1.2 V (406 mW for four copies)

The SoC joins every strap of both rails from a horizontal TopMetal2 grid. The block's drop was computed
with an ideal supply at each of its 78 pin shapes per rail (26 straps with their ends), so a strap that
the SoC leaves unconnected invalidates the figures below.

Static IR drop is limited to 3 % per rail from the SoC's supply to the cells, and the drops of the SoC
grid and the block grid add. The block uses this share of it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Run R29 (sign-off)
     - Run R12a (sign-off)
     - Left to the SoC (run R29)
   * - ``VDD``
     - 0.103 % (1.24 mV)
     - 0.128 %
     - 2.897 %
   * - ``VSS``
     - 0.138 % (1.66 mV)
     - 0.127 %
     - 2.862 %

The run R12a column is kept for comparison. In run R29 ``VSS`` is the worse rail. Its worst point is a
clock-tree load cell near the east edge, at x 1,905 um, y 874 um, and the worst ``VDD`` point is a leaf
clock buffer of the core tree in the north-west, at x 480 um, y 1,051 um.

We propose to hand the SoC 2.5 % of the limit and keep 0.5 % for the block, about 3.6 times its run
R29 figure on ``VSS``, so that later runs of the block fit without a new agreement.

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
RTL switch (``scripts/clock_switch_sim.py``, 400 switches at random relative phase, run in the sign-off
of run R29) measured a shortest pulse of 3.636 ns at the switch output and a longest switch of 3.99
``clk_b`` cycles. The timed simulation on run R29's final database
(``scripts/clock_switch_timed_sim.py``, 400 switches at each corner, followed to the first buffer of
every band's tree) measured a shortest pulse of 3.612 ns at the switch output, 3.562 ns at the test mux
output and 3.553 ns at the first tree buffers, and a longest switch of 4.479 ``clk_b`` cycles at slow
(4.080 at fast), with every edge from the selected source and none from the other. The check passes at
both corners. ``doc/clock_switch.rst`` gives the method.

The Liberty models carry the clock latency as minimum and maximum clock-tree arcs. The mean arrival at
the port registers, the port register furthest from that mean, the latest arrival at any sink and the
skew of each tree in run R29 are:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 14 14 14

   * - Clock (mode), tree
     - Mean at port registers, slow (ns)
     - Mean at port registers, fast (ns)
     - Furthest port register from the mean, slow (ns)
     - Latest sink, slow (ns)
     - Skew, slow (ns)
     - Limit, insertion / skew (ns)
   * - ``clk_a`` (``func_a``), core
     - 2.202
     - 0.956
     - 0.039
     - 2.438
     - 0.296
     - 2.7 / 0.6
   * - ``clk_b`` (``func_b``), core
     - 2.218
     - 0.964
     - 0.039
     - 2.455
     - 0.296
     - 2.7 / 0.6
   * - ``hclk`` (``func_a``, ``func_b``), AHB
     - 1.052
     - 0.450
     - 0.030
     - 1.136
     - 0.057
     - 2.7 / 0.6
   * - ``scan_clk`` (``shift``), core and AHB
     - 2.307
     - 1.022
     - 0.627
     - 2.570 (core), 1.820 (AHB)
     - 0.296 (core), 0.057 (AHB)
     - none in ``shift``

The means and the furthest port registers are from sign-off run R29, over 646 port registers on the core
tree and 241 on the AHB tree in the functional modes and over 3,062 on both trees in ``shift``. The latest
arrivals and skews are from the skew report of run R29 (``make skew``, ``doc/clock_skew.rst``). In
the functional modes every port register lies within 0.039 ns of its
clock's mean at slow. In ``shift`` the core and AHB trees share one mean, and the AHB registers arrive up
to 0.627 ns ahead of it, because the AHB tree is 0.75 ns shorter. The core tree is within the 2.7 ns
insertion limit and the 0.6 ns skew limit in both plans.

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

The worst slack at the ports in sign-off run R29, with the port of the worst path:

.. list-table::
   :header-rows: 1
   :widths: 10 8 21 21 20 20

   * - Mode
     - Corner
     - Output setup (ns)
     - Input setup (ns)
     - Output hold (ns)
     - Input hold (ns)
   * - ``func_a``
     - slow
     - 0.158 (``hrdata[10]``)
     - 0.169 (``dec_ready``)
     - 0.424 (``dec_data[7]``)
     - 0.215 (``hwdata[25]``)
   * - ``func_a``
     - typ
     - 0.597 (``hrdata[10]``)
     - 1.460 (``dec_ready``)
     - 0.251 (``dec_data[7]``)
     - 0.117 (``hwdata[25]``)
   * - ``func_a``
     - fast
     - 0.849 (``hrdata[10]``)
     - 2.183 (``dec_ready``)
     - 0.153 (``dec_data[7]``)
     - 0.058 (``hwdata[25]``)
   * - ``func_b``
     - slow
     - 1.977 (``hrdata[10]``)
     - 1.031 (``dec_ready``)
     - 0.424 (``dec_data[7]``)
     - 0.215 (``hwdata[25]``)
   * - ``func_b``
     - typ
     - 2.416 (``hrdata[10]``)
     - 2.323 (``dec_ready``)
     - 0.251 (``dec_data[7]``)
     - 0.117 (``hwdata[25]``)
   * - ``func_b``
     - fast
     - 2.667 (``hrdata[10]``)
     - 3.046 (``dec_ready``)
     - 0.153 (``dec_data[7]``)
     - 0.058 (``hwdata[25]``)
   * - ``shift``
     - slow
     - 25.109 (``hrdata[26]``)
     - 23.085 (``rst_n``)
     - 0.367 (``hresp``)
     - 0.206 (``map_data[19]``)
   * - ``shift``
     - typ
     - 26.607 (``hrdata[26]``)
     - 25.278 (``rst_n``)
     - 0.184 (``hresp``)
     - 0.106 (``map_data[19]``)
   * - ``shift``
     - fast
     - 27.475 (``hrdata[26]``)
     - 26.534 (``rst_n``)
     - 0.078 (``hresp``)
     - 0.045 (``map_data[19]``)

Every port meets its budget at every corner in run R29. The FEC decoder may therefore use the full
3.6 ns input budget of ``dec_ready`` in plan A, which runs R20 and R24 had missed by 0.038 and 0.039 ns.
Its worst path, into the decision FIFO's ``u_decision_output.stored[4]``, has 0.169 ns at slow.

- The smallest output margin, 0.158 ns at ``hrdata[10]`` in ``func_a`` at slow, is on a read word
  launched by the core clock (``u_cdc_handshake.rdata_hold[10]``), which must reach the pin within one
  ``clk_a`` period less the 6.0 ns AHB output budget, counted from its register's clock pin.
- Output hold has at least 0.153 ns in the functional modes (``dec_data[7]`` at fast) and 0.078 ns in
  ``shift`` (``hresp`` at fast). Input hold has at least 0.058 ns in the functional modes (``hwdata[25]``
  at fast) and 0.045 ns in ``shift`` (``map_data[19]`` at fast).
- The sign-off timing lists the worst path to each endpoint. The input columns therefore give the
  worst input path among those, and an input path to an endpoint with a worse register path is not
  seen.

The read-back of run R29's views finds 0.158 ns of setup slack on the paths to the outputs in ``func_a``
at slow, as sign-off does, and 0.173 ns on the same ``dec_ready`` path, where sign-off finds 0.169 ns.
The two sessions start the input budget at different registers. In the read-back the view constraints
start it at ``u_burst_control.u_symbol_buffer.g_bank[0].u_sram.address_q[1]``, which the clock reaches at
2.307 ns, while sign-off starts it at ``u_front_end.u_agc.sample[7]``, which the same read-back reaches at
2.312 ns (late arrivals with the 5 % derate). The read-back with the sign-off register as the reference
gives 0.169 ns. The sign-off figure is the one that binds, and a tool that reads the view constraints
should be checked for the register that it takes as the reference.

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
     - Flops (run R29)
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

In run R29 the chains hold 7,571 flops, as in runs R20 and R24. The longest chain
sets a load of 1,045 ``scan_clk`` cycles, 41.8 us at 25 MHz. No chain crosses between the core and AHB
trees, so none needs a lockup latch.

Non-scan flops
~~~~~~~~~~~~~~

In run R29 the eight flops of the clock switch are the only flops outside the chains. They run on
``clk_a`` and ``clk_b``, which the tester does not drive, and are covered by the switch simulation and
the functional testbench:

- ``u_clock_switch.enable_a``, ``enable_b``, ``meta_a``, ``meta_b`` (falling edge of their leg's clock)
- ``u_clock_switch.u_reset_a.meta``, ``u_reset_a.release_n``, ``u_reset_b.meta``, ``u_reset_b.release_n``
  (reset release of each leg)

Chip assembly
-------------

The block's GDS holds filler cells and no metal fill, and the block is judged without fill.

- The sign-off run checks the layout with the kit's KLayout deck, main and extra rules, and allows no
  marker. A release run of a block over 10,000 cells leaves the extra rules out, so at the release only
  the main rules are judged there. The extra rules were passed in the plain sign-off run of the same
  database.
- Density is not checked in the block, because the block has no fill. The SoC adds metal fill over the
  block on every layer and checks the kit's density rules on the assembled chip, where the block's
  regions count like any other.
- Fill inside the block outline must keep the spacing rules to the block's wires and pins.
- The SoC runs the kit's full deck, main and extra rules, on the assembled chip.

Software
--------

- No reset changes the tap and state memories. Software writes the default words of the interface
  document to every terminal before its first burst.
- A ``PLAN`` write starts the drain and switch sequence. ``STATUS[1]`` reads 1 until the block has
  reopened its ports on the new clock.

Status
------

The sign-off command gives SIGNOFF PASS on run R30c, which the main branch builds, and gave it on run
R29 before the quiet-window correction; ``signoff/pending`` is empty. In both, 28 checks pass and six
more find nothing to check in this configuration. The figures that concern integration are R29's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run R29
     - Limit
   * - setup, worst over every mode and corner, in ``func_a`` at slow from ``tap[6]``'s ``phase[0]`` to
       its product register ``u_products.sum[14]``
     - +0.044 ns (the flow's final report also reads +0.044 ns)
     - 0 ns
   * - setup in ``func_a`` at slow from ``dec_ready``
     - +0.169 ns
     - 0 ns
   * - hold, worst, in ``shift`` at fast from ``map_data[19]`` to the map FIFO
     - +0.045 ns
     - 0 ns
   * - removal, worst, at fast from ``hresetn``
     - +0.178 ns
     - 0 ns
   * - clock-pin slew at typical
     - 64.0 ps
     - 150 ps
   * - core tree insertion and skew at slow, ``func_a`` and ``func_b``
     - 2.438 and 2.455 ns, 0.296 ns
     - 2.7 ns, 0.6 ns

Runs R20 and R24 missed setup in ``func_a`` at slow, by 0.372 ns on 78 endpoints and by 0.039 ns on 3,
with ``dec_ready`` among the failing endpoints in both. On run R29 sign-off also finds no pin over its
slew, capacitance or fanout limit, the testbench passing on the RTL (12 of 12 runs) and at gate level on
the synthesized and final netlists (24 of 24), no DRC marker and a passing LVS.

After a plan switch the core takes no sample beat before the first frame strobe on the new clock and
counts none, so ``CNT_SMP_DROP`` reads 0 after each switch, as the interface document requires (bench
run ``quiet_window_beats``, in the extra bench). The RTL of run R29 still counted beats in that window
(1 after a switch to plan B and 4 after the switch back to A); the correction changed no port or
latency.

The constraint views source the sign-off command's port-budget procedures (``at_mean_arrival``), so
they read only where that command is installed. The Liberty models do not need it, because they time
the ports from the clock pins.
