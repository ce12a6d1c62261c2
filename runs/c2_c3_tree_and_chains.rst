c2 and c3: tree settings, SRAM clock buffers and chains by leaf
===============================================================

c1 closed timing on the tree but was built before the scan chains were
stitched. With the chains in (commit 72f8bf1), every shift path is a direct
QN to SI hop, and every hop between two clock leaves that are clocked apart
needs hold buffers at FF. This record covers the tree settings, where the SRAM
clock pins hang, and the chain order.

Tree settings
-------------

Four tree builds on one placed database, without repair and with the SRAMs
off the tree, compared the stock settings with smaller clusters and distance
buffering. With the stock settings a leaf served as few as three sinks up to
69 um apart, and long trunk wires went unbuffered, so one leaf buffer took
84 ps (``clkbuf_leaf_117_clk_regs``).

.. list-table::
   :header-rows: 1

   * - Settings
     - clk mean at SS, gated / ungated (ps)
     - latest ungated flop at SS (ps)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - stock
     - 379.6 / 371.3
     - 414.4
     - -72.7
     - -61.5
   * - clusters of 16 within 20 um
     - 379.6 / 368.9
     - 402.8
     - -71.0
     - -56.8
   * - a buffer every 40 um
     - 354.2 / 351.9
     - 392.9
     - -68.8
     - -64.1
   * - both, kept
     - 354.2 / 349.2
     - 383.2
     - -68.0
     - -57.1

``-no_insertion_delay`` was tried once on the earlier placement and left the
ungated flops 76 ps ahead of the gated ones at SS (hold -112.1 ps), so it was
dropped. The worst setup path before repair is a clock-gate enable in the
prefetch queue: the gate is clocked at 222 ps and the flop that launches the
enable at 373 ps, so the enable loses the gated subtree's delay.

SRAM clock pins
---------------

Hanging each SRAM clock pin straight on the net ahead of its leaf buffer
(first c2 attempt) put the SRAM pins and their wires on trunk nets. The leaves
below them slowed: the query port registers were clocked at 403.5 ps at FF
against a mean of 203 ps, and hold before repair was -183.4 ps (total
-55.3 ns). The run was stopped in repair. Each SRAM clock pin now has its own
``BUFx12`` fed from the net two stages above the leaf and placed at the stage
between, which keeps the trunk nets as they were.

Chains by leaf
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Hold before repair (ps, total ns)
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
     - Cells
   * - c2
     - place order
     - -55.8, -19.5
     - +3.1
     - +16.1
     - 10,301
     - 58,332
   * - c3
     - leaf by leaf, 1,566 hops between leaves
     - -49.2, -10.3
     - +4.9
     - +16.0
     - 5,657
     - 53,688

In c3 the clock-tree stage reorders every chain so that the flops of one leaf
follow each other, which halves the hold buffers. The mean ``clk`` insertion is
352.5 ps at SS and 216.2 ps at FF, ``noc_clk`` 139.4 and 79.8 ps. The hold
repair keeps a 20 ps margin, so most of the 5,657 buffers serve functional
paths between gated and ungated flops and the SRAM inputs.

Global routing of c3 has no overflow (24.2% of the resources used, M7 0.17%).
Setup reads -34.6 ps (total -2.27 ns) at SS on the routed estimates and
-6.7 ps (total -18.2 ps) after repair, hold +10.9 ps at FF. The worst setup
paths are the clock-gate enables of the prefetch queue from
``u_prefetch.g_slot[0].hint_under[25]_reg``, as before repair. In the test
global route of c2 the worst was the release coalescing compare from
``u_ingress.read_slot[6]_reg`` (-15.5 ps), which lost 31 ps of skew between
two leaves with no common clock path.

Not checked here: port-register skew (left to sign-off's clocks check),
extracted timing, and the shift mode.
