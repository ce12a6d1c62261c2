c1: first clock tree
====================

The first run of the clock-tree stage on p3 builds the trees with BUFx12 and
M5 clock wires, hangs the eight SRAMs' clock pins on the nearest leaf of the
register tree, reads the SDC again with the tree built, and repairs setup at
SS and then hold at FF with a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Standard cells
     - SLVT
   * - p3, ideal clocks
     - +30.7
     - 0.0
     - not reported at FF
     - 46,852
     - 0%
   * - c1, tree before repair
     - -261.6
     - -354.9
     - -44.4
     - 48,011
     - 0%
   * - c1, after repair
     - +1.2
     - 0.0
     - +8.1
     - 53,387
     - 0.3%

Timing closes on the tree, but hold repair needed 5,358 buffers. The tree
builder treats the 220 clock gates as macro sinks and builds the ungated
flops and the SRAMs a tree of their own behind five delay buffers, so they are
clocked about 55 ps (FF) after the gated flops. ``clk`` has a mean insertion
of 412 ps at SS with a spread of 167 ps. The reset bound also loses the
tree's latency, because the reset's input delay counts from a reference pin
inside the tree, so reset paths get about 550 ps of the 1,000 ps bound (+6.2
ps after repair). Port registers on the late branch may break the 5% or 30 ps
port-skew rule, which was not checked.

Next: balance gated against ungated leaves (own trunk or buffers on the gated
leaves) before routing, so that most hold buffers go away. Routing,
extraction and sign-off timing were not run. The run's summary counts 1,131
clock buffers; with the tree's delay buffers it is 1,159.
