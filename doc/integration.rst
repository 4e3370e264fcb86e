Kholm-DEMOD integration notes
=============================

Kholm-DEMOD is hardened as one flat block, ``kholm_demod``, and the hub SoC places four copies of it, one
per sector. These notes give what chip integration needs to place and connect the four copies. Port
behaviour and registers are in the interface document, the block's construction in the specification.

The block handed over is Release 1.0, built as run R31 (``runs/signoff_r31.rst``). The sign-off
command gives SIGNOFF PASS on R31, and its release run passes too: setup +0.046 ns at slow in plan A,
hold +0.043 ns at worst, 102.2 mW on the workload run, IR drop 0.121 %, clock insertion 2.558 ns and
skew 0.301 ns on the core tree. Every figure below comes from the final routed database of R31, its
views and its sign-off run, unless a figure names another run. Every timing, power and layout figure
meets its limit, and every port meets its budget at every corner.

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
On run R31's views it passed. It read 219 signal pins in the LEF (89 on Metal3, 130 on Metal4), in
each of the nine models and in the netlist, 737 timing arcs in each functional model and 732 in each
``shift`` model, 93,930 instances and 94,195 nets with parasitics on every loaded net at each corner, and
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
     - Run R31
   * - die (LEF size, GDS outline)
     - 1,938.24 x 1,394.82 um
   * - die area
     - 2.703 mm², 10.81 mm² for four copies
   * - core
     - 1,918.08 x 1,372.14 um
   * - core to die edge
     - 10.08 um west and east, 11.34 um north and south

The outline was fixed at RTL freeze and has not changed in any later run.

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
     - Count (run R31)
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
north and south edges. They are those of run R31, whose LEF view has the same pin shapes as every run
since R20. ``doc/pin_order.csv`` lists every pin with its exact position. It is generated by
``scripts/pin_order.py`` from the final database of run R31 and matches its LEF view.
The south pins sit in the central spine, straight below the core clock root, so the SoC should bring the
clocks in from the south.

Two inputs have no logic behind them in run R31: ``htrans[0]``, because a transfer is recognized by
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
     - Run R31
   * - straps
     - 26 ``VDD`` and 26 ``VSS``, 2.2 um wide, 1,394.82 um long
   * - strap pitch of each rail
     - 75.6 um, with one step of 64.74 um at the west end (``VSS``) and the east end (``VDD``)
   * - first strap centre
     - ``VSS`` at x 16.08 um, ``VDD`` at x 43.02 um
   * - power on the workload run, typical, ``func_a`` (sign-off run R31)
     - 102.2 mW, 85.2 mA at 1.2 V (409 mW for four copies)

The SoC joins every strap of both rails from a horizontal TopMetal2 grid. The block's drop was computed
with an ideal supply at each of its 78 pin shapes per rail (26 straps with their ends), so a strap that
the SoC leaves unconnected invalidates the figures below.

Static IR drop is limited to 3 % per rail from the SoC's supply to the cells, and the drops of the SoC
grid and the block grid add. The block uses this share of it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Run R31 (sign-off)
     - Run R29 (sign-off)
     - Left to the SoC (run R31)
   * - ``VDD``
     - 0.121 % (1.45 mV)
     - 0.103 %
     - 2.879 %
   * - ``VSS``
     - 0.109 % (1.31 mV)
     - 0.138 %
     - 2.891 %

The run R29 column is kept for comparison. In run R31 ``VDD`` is the worse rail. Its worst point is a
leaf clock buffer of the core tree in the north-east (``clkbuf_5_25_0_net37786``, at x 1,218 um,
y 1,293 um), and the worst ``VSS`` point is a clock-tree load cell near the west edge (``clkload27``, at
x 90 um, y 964 um).

We propose to hand the SoC 2.5 % of the limit and keep 0.5 % for the block, about 4.1 times its run
R31 figure on ``VDD``, so that later runs of the block fit without a new agreement.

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
of run R31) measured a shortest pulse of 3.636 ns at the switch output and a longest switch of 3.99
``clk_b`` cycles. The timed simulation on run R31's final database
(``scripts/clock_switch_timed_sim.py``, 400 switches at each corner, followed to the first buffer of
every band's tree) measured a shortest pulse of 3.622 ns at the switch output, 3.572 ns at the test mux
output and 3.552 ns at the first tree buffers, and a longest switch of 4.322 ``clk_b`` cycles at slow
(4.185 at fast), with every edge from the selected source and none from the other. The check passes at
both corners. ``doc/clock_switch.rst`` gives the method and the table of every point.

The sign-off crossing check lists the switch's own crossings (``enable_a``, ``enable_b`` and the active
plan into ``meta_a`` and ``meta_b``) with their reason and does not verify them. It leaves them to the
two switch simulations above and to the bench runs plan_b and plan_switch.

The Liberty models carry the clock latency as minimum and maximum clock-tree arcs. The mean arrival at
the port registers, the port register furthest from that mean, the latest arrival at any sink and the
skew of each tree in run R31 are:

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
     - 2.330
     - 1.022
     - 0.045
     - 2.558
     - 0.301
     - 2.7 / 0.6
   * - ``clk_b`` (``func_b``), core
     - 2.245
     - 0.983
     - 0.045
     - 2.469
     - 0.301
     - 2.7 / 0.6
   * - ``hclk`` (``func_a``, ``func_b``), AHB
     - 1.036
     - 0.447
     - 0.035
     - 1.125
     - 0.067
     - 2.7 / 0.6
   * - ``scan_clk`` (``shift``), core and AHB
     - 2.288
     - 1.008
     - 0.654
     - 2.536 (core), 1.783 (AHB)
     - 0.301 (core), 0.067 (AHB)
     - none in ``shift``

The means and the furthest port registers are from sign-off run R31, over 646 port registers on the core
tree and 241 on the AHB tree in the functional modes and over 3,063 on both trees in ``shift``. The latest
arrivals and skews are from the skew report of run R31 (``make skew``, ``doc/clock_skew.rst``). In
the functional modes every port register lies within 0.045 ns of its clock's mean at slow. In ``shift``
the core and AHB trees share one mean, and the AHB registers arrive up to 0.654 ns ahead of it, because
the AHB tree is 0.75 ns shorter. The core tree is within the 2.7 ns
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

The worst slack at the ports in sign-off run R31, with the port of the worst path:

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
     - 0.156 (``hrdata[3]``)
     - 0.226 (``dec_ready``)
     - 0.427 (``dec_data[13]``)
     - 0.233 (``map_data[7]``)
   * - ``func_a``
     - typ
     - 0.606 (``hrdata[3]``)
     - 1.483 (``dec_ready``)
     - 0.248 (``dec_data[13]``)
     - 0.120 (``map_data[7]``)
   * - ``func_a``
     - fast
     - 0.854 (``hrdata[3]``)
     - 2.204 (``dec_ready``)
     - 0.146 (``dec_data[13]``)
     - 0.050 (``map_data[9]``)
   * - ``func_b``
     - slow
     - 1.871 (``hrdata[11]``)
     - 1.098 (``dec_ready``)
     - 0.426 (``dec_data[13]``)
     - 0.241 (``map_data[7]``)
   * - ``func_b``
     - typ
     - 2.424 (``hrdata[3]``)
     - 2.352 (``dec_ready``)
     - 0.248 (``dec_data[13]``)
     - 0.126 (``map_data[7]``)
   * - ``func_b``
     - fast
     - 2.672 (``hrdata[3]``)
     - 3.072 (``dec_ready``)
     - 0.146 (``dec_data[13]``)
     - 0.054 (``map_data[9]``)
   * - ``shift``
     - slow
     - 24.394 (``hrdata[11]``)
     - 22.882 (``rst_n``)
     - 0.410 (``hreadyout``)
     - 0.215 (``map_data[7]``)
   * - ``shift``
     - typ
     - 26.163 (``hrdata[11]``)
     - 25.246 (``rst_n``)
     - 0.216 (``hreadyout``)
     - 0.110 (``map_data[7]``)
   * - ``shift``
     - fast
     - 27.131 (``hrdata[11]``)
     - 26.572 (``rst_n``)
     - 0.100 (``hreadyout``)
     - 0.043 (``map_data[9]``)

Every port meets its budget at every corner in run R31. The FEC decoder may therefore use the full
3.6 ns input budget of ``dec_ready`` in plan A, which runs R20 and R24 had missed by 0.038 and 0.039 ns.
Its worst path has 0.226 ns at slow.

- The smallest output margin, 0.156 ns at ``hrdata[3]`` in ``func_a`` at slow, is on a read word
  launched by the core clock (``u_cdc_handshake.rdata_hold[3]``), which must reach the pin within one
  ``clk_a`` period less the 6.0 ns AHB output budget, counted from its register's clock pin.
- Output hold has at least 0.146 ns in the functional modes (``dec_data[13]`` at fast) and 0.100 ns in
  ``shift`` (``hreadyout`` at fast). Input hold has at least 0.050 ns in the functional modes
  (``map_data[9]`` at fast) and 0.043 ns in ``shift`` (``map_data[9]`` at fast).
- The sign-off timing lists the worst path to each endpoint. The input columns therefore give the
  worst input path among those, and an input path to an endpoint with a worse register path is not
  seen.

The read-back of run R31's views finds 0.156 ns of setup slack on the paths to the outputs in
``func_a`` at slow, as sign-off does, and 0.214 ns on the paths from the inputs, where sign-off finds
0.226 ns. In run R29 such a difference came from the register at which each session starts the input
budget, and for R31 the cause was not traced. The sign-off figure is the one that binds. The
read-back's is 0.012 ns lower here, and a tool that reads the view constraints should be checked for
the register that it takes as the reference.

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
     - Flops (run R31)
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
     - 1,045
     - 576.66, 586.32
   * - 5
     - core
     - 1,044
     - 596.40, 606.48
   * - 6
     - core
     - 1,044
     - 616.14, 626.22
   * - 7
     - core
     - 1,045
     - 1,063.86, 1,073.52

In run R31 the chains hold 7,572 flops. The longest chain
sets a load of 1,045 ``scan_clk`` cycles, 41.8 us at 25 MHz. No chain crosses between the core and AHB
trees, so none needs a lockup latch.

Non-scan flops
~~~~~~~~~~~~~~

In run R31 the eight flops of the clock switch are the only flops outside the chains. They run on
``clk_a`` and ``clk_b``, which the tester does not drive, and are covered by the switch simulation and
the functional testbench:

- ``u_clock_switch.enable_a``, ``enable_b``, ``meta_a``, ``meta_b`` (falling edge of their leg's clock)
- ``u_clock_switch.u_reset_a.meta``, ``u_reset_a.release_n``, ``u_reset_b.meta``, ``u_reset_b.release_n``
  (reset release of each leg)

Chip assembly
-------------

The block's GDS holds filler cells and no metal fill, and the block is judged without fill.

- The sign-off run checks the layout with the kit's KLayout deck, main and extra rules, and allows no
  marker. A release run of a block over 10,000 cells leaves the extra rules out. On run R31 the plain
  sign-off run ran 862 rules and the release run 590, and neither found a marker.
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

Release 1.0 is run R31. The sign-off command gives SIGNOFF PASS on it in the plain sign-off run (29 checks
passed) and in the release run (30 passed), and ``signoff/pending`` is empty. The figures that concern
integration are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run R31
     - Limit
   * - setup, worst over every mode and corner, in ``func_a`` at slow from the interpolator's
       ``s1_cubic[1]`` to ``s2_horner[14]``
     - +0.046 ns (the flow's final report reads +0.045 ns)
     - 0 ns
   * - setup in ``func_a`` at slow from ``dec_ready``
     - +0.226 ns
     - 0 ns
   * - hold, worst, in ``shift`` at fast from ``map_data[9]`` to the map FIFO
     - +0.043 ns
     - 0 ns
   * - removal, worst, at fast from ``hresetn``
     - +0.164 ns
     - 0 ns
   * - clock-pin slew at typical
     - 70.9 ps
     - 150 ps
   * - core tree insertion and skew at slow, ``func_a`` and ``func_b``
     - 2.558 and 2.469 ns, 0.301 ns
     - 2.7 ns, 0.6 ns

On run R31 sign-off also finds no pin over its slew, capacitance or fanout limit, the testbench passing
on the RTL (12 of 12 runs) and at gate level on the synthesized and final netlists (24 of 24), no DRC
marker and a passing LVS.

After a plan switch the core takes no sample beat before the first frame strobe on the new clock and
counts none, so ``CNT_SMP_DROP`` reads 0 after each switch, as the interface document requires (bench
run ``quiet_window_beats``, in the extra bench).

The constraint views source the sign-off command's port-budget procedures (``at_mean_arrival``), so
they read only where that command is installed. The Liberty models do not need it, because they time
the ports from the clock pins.
