Routed run R12
==============

Run R12 is the first flow run on the RTL with the front end's saved copy of its AGC and timing state
(commit ``0690f12``, design review SR-5), from an empty build folder in a clean checkout at 8 threads.
Its stages are those of ``ef9faf2`` up to detailed routing and of ``1c6c7cf`` for the ECO stages; the
commits between them changed only the ECO scripts, which the trial R11e changed and took back
(``runs/eco_long_stages.rst``). It carries these changes against R11:

- the flow constraints time ``rst_n`` on ``scan_clk`` as the shift constraints do, in place of a false
  hold path, so that every stage after the tree repairs the removal checks that shift makes at the
  reset synchronizers;
- both ECO stages repair hold with 0.05 ns of margin (0.02 before);
- the long-net ECO parts a weak driver's loads into two groups by place, each behind a buffer beside
  the driver, where R11's split put one buffer at the far loads.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 14 24

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold, slow / fast (ns)
     - Time (s)
     - Parasitics
   * - placement
     - -0.387 / -12.2
     - (ideal clocks)
     - 445
     - placement estimate
   * - clock tree
     - -0.110 / -0.27
     - +0.068 / +0.047
     - 248
     - placement estimate
   * - global route
     - -2.540 / -979.8
     - +0.151 / +0.050
     - 301
     - global route
   * - detailed route
     - -1.935 / -519.9
     - -0.018 / -0.196
     - 2,527
     - global route
   * - before the ECO
     - -1.775 / -345.9
     - +0.019 / -0.015
     -
     - extracted
   * - ECO
     - -1.664 / -191.3
     - +0.159 / +0.000
     - 2,021
     - extracted
   * - long-net ECO (final)
     - -0.835 / -42.6
     - +0.076 / -0.026
     - 1,917
     - extracted

Against R11, the new RTL placed better (-0.387 against -0.647) and arrived at extraction before the ECO
at -1.775 ns (R11: -1.870). The ECO stage then resized 374 cells and reached +0.020 ns in
repair_timing's own view, but once its 828 changed nets were routed again extraction read -1.664 ns:
nets across Row B that it touched were routed round the full spine, as in trial R11e. The long-net ECO
found 94 nets over its capacitance or slew limit: 29 got two groups of loads behind buffers beside a
weak driver, 56 half their loads behind a buffer at the far centroid and 9 one buffer beside the driver.
It repaired to +0.014 ns in its own view with 29 resizes, and routed 350 nets again; extraction then
read -0.835 ns (TNS -42.6). Hold at fast ended at -0.026 ns after that reroute, against the 0.05 ns
margin of the repair. The stage's antenna check left one net (``net27659``, Metal2 at a ratio of 122.9
to the ``a21oi_1`` gate) after its two repair rounds.

Row B's spine carries 752 nets at global route (R11: 736), of which 502 are the equalizer's and 147 the
tap store's. The plan has about 150.

Cells and area
--------------

93,615 cells after routing, at 62.0 % of the core less the macros and 69.2 % with them. Synthesis gave
73,089 cells.

Clock tree
----------

``make skew`` on the final database reads core-tree insertion 2.812 ns and skew 0.900 ns in func_a at
slow (R11: 2.724 and 0.674). The earliest sinks are the interpolator's and the decision output's
registers at 1.91 to 2.1 ns, the latest the read and write registers beside the tap-store macros
(``g_macro[0]``, ``[2]``, ``[4]``) and taps 4 and 8 at 2.55 to 2.81 ns; the latest sink's leaf level
takes 0.436 ns and its branch level 0.836 ns. The tree stage moved 21 branch buffers across a macro row
to their loads, as in R11.

Last-violation ECO, run R12a
----------------------------

Sign-off on R12 (``runs/signoff_r12.rst``) failed antenna on ``net27659`` (Metal3 at a ratio of 282.7
against 200 at ``_103109_/A1``, another gate than the one the flow's checker names) and read hold at
fast -0.026 ns on seven SRAM data inputs. Run R12a is R12's database through a new stage after the
long-net ECO (``flow/eco_fix.tcl``, commit ``a37f254``, 4 threads, in a clean checkout whose build
folder holds R12's stages up to the long-net ECO under their content stamps): it puts a diode beside
every gate input of each net that the antenna checker flags (one net, three diodes), repairs hold with
0.05 ns of margin on the extracted parasitics (5 buffers) and routes only the changed nets and the
clock nets on the double rule again (45 nets).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (flow extraction)
     - R12
     - R12a
   * - setup WNS / TNS at slow (ns)
     - -0.835 / -42.6
     - -0.877 / -45.4
   * - hold at fast (ns)
     - -0.026
     - +0.051
   * - antenna nets (flow checker)
     - 1
     - 0
   * - cells
     - 93,615
     - 93,627
   * - core insertion func_a / func_b, skew (ns, ``make skew``)
     - 2.812 / 2.867, 0.900
     - 2.792 / 2.866, 0.904

Setup lost 0.042 ns in the stage, where the clock nets were routed again.

Clock ECO, run R12b
-------------------

Sign-off on R12a read 154.25 ps of clock-pin slew at typical on the clock switch's ``clk_b`` reset
synchronizer: the ``clk_b`` port buffer at the south edge drives the switch about 760 um away with no
repeater. Run R12b is R12a's database through a new stage after the last-violation ECO
(``flow/eco_clock.tcl``, ``make eco_clock``, 4 threads, in a clean checkout whose build folder holds
R12a's stages under their content stamps, commit ``cc6e61b``): each of the ``clk_a`` and ``clk_b``
wires gets a second ``buf_16`` halfway, at (931.7, 386.5) and (1,006.6, 393.1) um in the spine of Row B,
on the double rule like the wire. Every other cell stays where it was. The stage routes the two wires
and every other net on the double rule again (22 nets, 792 s), with no router violation, antenna or
Metal2 notch. A first version routed only the four changed nets; the incremental global route then
took up the other nets on the double rule and left 38 of their pins without wire, which ``make
check-views`` found as nets without parasitics in the views' SPEF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (flow extraction)
     - R12a
     - R12b
   * - setup WNS / TNS at slow (ns)
     - -0.877 / -45.4
     - -0.877 / -45.4
   * - hold at fast (ns)
     - +0.051
     - +0.051
   * - cells
     - 93,627
     - 93,629
   * - core insertion func_a / func_b, skew (ns, ``make skew``)
     - 2.792 / 2.866, 0.904
     - 2.905 / 2.927, 0.903

The repeater moves every core sink 0.11 ns later in func_a (0.06 ns in func_b), since the wire's own
delay was small and the buffer adds its own; launch and capture move together, so setup and hold are
unchanged to the picosecond.
