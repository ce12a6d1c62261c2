Muggyra-APC integration
=======================

The chip places four copies of ``apc``, one for each compute quadrant. Each
copy is a hard block of 176.580 x 117.720 um (W = 176.580 um) on M1 to M7,
built flat from one netlist, with its own clock trees, power grid and scan
chains. The top level sees it through a LEF abstract and a Liberty model, and
can time it in place from its netlist and SPEF. The ports and their rules are
in the Muggyra-APC interface document, and the behaviour behind them in the
Muggyra-APC specification. This document covers what the top level has to
provide around each copy.

Placement and pins
------------------

The block is drawn for the quadrant layout of the specification (section
Floorplan): data enters from the scheduler on the west, responses leave to
the compute side on the east and fills go to the NoC on the north. The
scheduler ports abut the west neighbour, so their wires are short. The
compute ports cross a routing channel to the east, so they are budgeted with
10 fF of load against 4 fF on the west. Every signal pin is 0.024 um wide at a pitch of
0.096 um, on M4 on the west and east edges and on M5 on the north and south
edges. The figures below are for a copy in R0, from the LEF abstract of run
r22, and give the low edge of each pin shape (``make pin-table`` writes the
table from the abstract). The table written from r27's abstracts of the base
and of the ECO (``build/apc`` and ``build/eco``) is the same. The floorplan places ``clk`` on
the M5 track nearest the centre line of the channel between the two tag
columns, and ``rst_n`` 0.48 um east of it. The pin placer puts the others
beside the cells that use them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``sched_hint_*`` (50)
     - west
     - M4
     - y 29.088 to 33.792
   * - ``sched_req_*`` (66)
     - west
     - M4
     - y 21.216 to 27.456
   * - ``cmp_rel_*`` (34)
     - east
     - M4
     - y 33.024 to 36.192
   * - ``cmp_resp_*`` (42)
     - east
     - M4
     - y 51.264 to 55.200
   * - ``cmp_q0_*``, ``cmp_q1_*`` (28)
     - east
     - M4
     - y 82.944 to 85.536
   * - ``dma_cpl_*`` (18)
     - north
     - M5
     - x 128.832 to 130.464
   * - ``noc_rst_n``, ``noc_clk``
     - north
     - M5
     - x 126.528 and 165.120
   * - ``dma_desc_*`` (130)
     - north
     - M5
     - x 144.192 to 156.576
   * - ``clk``
     - south
     - M5
     - x 86.496
   * - ``scan_en``
     - south
     - M5
     - x 5.952
   * - ``rst_n``
     - south
     - M5
     - x 86.976
   * - ``scan_in[15:0]``
     - south
     - M5
     - x 83.712 to 85.152
   * - ``scan_out[15:0]``
     - south
     - M5
     - x 93.216 to 94.656
   * - ``test_mode``
     - south
     - M5
     - x 137.856

Note that the NoC clock and reset enter on the north edge next to the DMA
ports, while ``clk``, ``rst_n`` and the scan pins are on the south edge.

A copy may be placed in R0, MX, MY or R180. The block's M7 runs vertically and
its bands are vertical, so R90 and R270 are not allowed. Mirroring moves the
pins with the edges, as the next table shows.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Scheduler
     - Compute
     - DMA, ``noc_clk``, ``noc_rst_n``
     - ``clk``, ``rst_n``, scan
   * - R0
     - west
     - east
     - north
     - south
   * - MY (east and west swapped)
     - east
     - west
     - north
     - south
   * - MX (north and south swapped)
     - west
     - east
     - south
     - north
   * - R180
     - east
     - west
     - south
     - north

The bands are symmetric about W/2, so they stay in place in every allowed
orientation. The feed points are not symmetric (see Power), so a mirrored
copy needs a supply lattice of its own. The abstract carries no ``SYMMETRY``
statement, so a placer that honours it keeps every copy in R0, and mirrored
copies must be placed explicitly. In MX the M4 pins stay on the block's own
track grid. In MY and R180 the M5 pins on the north and south edges land
0.012 um (a quarter of the M5 pitch) off that grid, so the x origin of such a
copy must be chosen to put them on the top level's M5 tracks.

Reserved M7 bands
-----------------

The top level keeps a third of the M7 tracks in four vertical bands, each W/12
wide and centred at W/8, 3W/8, 5W/8 and 7W/8 of the block (specification,
section Floorplan). For W = 176.580 um the bands lie at these x positions,
measured from the block's west edge in R0:

.. list-table::
   :header-rows: 1

   * - Band
     - Centre (um)
     - From (um)
     - To (um)
   * - 1
     - 22.073
     - 14.715
     - 29.430
   * - 2
     - 66.218
     - 58.860
     - 73.575
   * - 3
     - 110.363
     - 103.005
     - 117.720
   * - 4
     - 154.508
     - 147.150
     - 161.865

The block draws nothing in the bands on M7 and no V6 cut under them, and its
abstract obstructs M7 only between them. The top level may route signal
and power wires on M7 through the bands across the whole height of the block,
but may not drop a via into the block, since M1 to M6 belong to the block and
are obstructed over the whole outline. Nothing of the top level may be
routed over the block on M7 outside the bands. The block's timing was closed
without any top-level wire above it, so crosstalk from wires in the bands onto
the block's M6 is not covered by its sign-off.

``make lef-bands`` checks the abstract for this: its size, pins with layers
and shapes, obstructions on every layer from M1 to M7, and no pin shape or
obstruction of M7 or V6 inside a band.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid uses M1 and M2
rails, M5 straps over every macro, M6 straps and M7 straps between the
bands. The top level must connect each supply at the feed points of the block,
which lie on the block's M7 straps at x pitch W/4 and y pitch 20 um, with
VDD and VSS 10 um apart in y (30 points for each net). These are the points that the IR drop analysis
of sign-off feeds with an ideal supply.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - ``VDD``
     - 4.759, 41.546, 85.691, 129.836, 173.981
     - 3.485 to 103.485 in steps of 20
   * - ``VSS``
     - 2.055, 46.200, 90.345, 134.490, 171.277
     - 13.485 to 113.485 in steps of 20

The lattice is not symmetric about the block's centre lines. In a copy in MY
a point moves to W - x, and in a copy in MX to H - y, with H = 117.720 um.

The block's workload power at 950 MHz is held to 48.3 mW at the typical corner
(0.7 V), so each copy takes at most about 69 mA from ``VDD``. This is an
estimate, because the SRAM power comes from the kit's typical-only macro views.
The specification allows a static IR drop of 3% on each rail, with each SRAM at
2 mW, from the bumps to the cells, and shares it out between the block and the
top level, whose drops add (specification, section Floorplan):

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, feed points to cells
     - Top level, bumps to every feed point
   * - ``VDD``
     - 2.2% (15.4 mV)
     - 0.8% (5.6 mV)
   * - ``VSS``
     - 2.2% (15.4 mV)
     - 0.8% (5.6 mV)

Sign-off holds the block to its share with ideal supplies at the 30 feed points
of each rail. Run r31, release 1.4's run of record, measured 1.72% (12.1 mV)
on ``VDD`` and 1.86% (13.0 mV) on ``VSS``, both worst at the pin SRAM
(``u_directory.u_pin.u_macro``), at 45.51 mW on the workload. The top level's grid must keep its own static drop to each feed
point within its share at the current above, on top of the other copies'
loads.

Clocks and resets
-----------------

``clk`` (1.0526 ns, 950 MHz) runs the core and ``noc_clk`` (1.0 ns) runs the NoC
side of the two clock-crossing FIFOs and the NoC port registers. The two clocks
are asynchronous, and every path between them inside the block passes through
the Gray-pointer FIFOs and synchronizers. The top level must keep each port on
its own clock as listed below, and must not time ports of one clock against
the other.

Port budgets count from the mean clock arrival at the block's registers. An
input delay of 470 ps means that the neighbour may use 470 ps of the cycle
from that arrival, and an output delay of 470 ps that the neighbour needs
470 ps after the pin before its own capture edge. Every budget has a minimum
of 0: an input may change from the mean clock arrival on, and the
neighbour's hold time at an output is taken as 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ps)
     - Load (fF)
   * - ``sched_*``
     - ``clk``
     - 470
     - 4
   * - ``cmp_*``
     - ``clk``
     - 590
     - 10
   * - ``dma_*``
     - ``noc_clk``
     - 450
     - 6
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 590
     - 4
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``noc_clk``
     - 590
     - 4
   * - ``rst_n``, ``noc_rst_n``
     - asynchronous
     - none; in the functional mode bounded at 1,000 ps inside the block
       without a hold check, and held at 1 in the shift mode
     - 4

In the shift mode both clocks run at 10 ns and every budget is 4,000 ps.
The tester holds ``rst_n`` and ``noc_rst_n`` at 1 for the whole shift, and
the shift constraints set both to 1 by case analysis, so no reset path is
timed there.

The clock insertion delay of each tree is in the Liberty model as the minimum
and maximum clock tree path of the clock pin. The figures below are the
register and SRAM clock arrivals of run r31's final database (release 1.4)
with its SPEF in the functional mode (``make tree-record-final``): the late
arrival at SS and the early arrival at FF, with the constraints' derates and
their driving cell (``BUFx4_ASAP7_75t_L``) on the clock ports. The model's
clock tree paths have neither (204.8 to 300.1 ps for ``clk`` and 65.4 to
77.6 ps for ``noc_clk`` at SS in r31's ``apc_ss.lib``). The arrivals are not
from ``signoff``'s own extraction.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS late, min to max (ps)
     - FF early, min to max (ps)
   * - ``clk``
     - 255 to 349
     - 130 to 181
   * - ``noc_clk``
     - 98 to 106
     - 48 to 53

The earliest ``clk`` pins are the SRAMs' (255 to 274 ps at SS); the flops
lie between 282 and 349 ps. The shift mode gives every one of the 7,838
``clk`` pins the same arrival as the functional mode.

Each reset is active low and is synchronized in its own domain by three
flops, so it may be asserted and released at any time. The minimum pulse on
each reset is given in the interface document, section Resets seen at the
ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - every core flop and both FIFOs are reset, and every pin held on a
       frame is dropped. After release the core clears its memories for 256 cycles
       with ``sched_req_ready``, ``sched_hint_ready`` and ``cmp_rel_ready``
       low. The NoC side keeps presenting a descriptor until it is accepted
       and drops the completions of every descriptor presented or accepted
       before the reset. The compute side must stop using every frame that it
       was given and send no release for it.
   * - ``noc_rst_n`` alone
     - every NoC flop and both FIFOs are reset. ``dma_cpl_ready`` and
       ``dma_desc_valid`` fall within 3 ``noc_clk`` cycles. Fills that were
       outstanding are sent again with new generations once the reset ends,
       and their frames stay not filled until then.
   * - both
     - everything is reset, and every fill tag is free with generation 0

The DMA engine on the NoC has its own obligations on ``noc_rst_n``
(interface, section DMA engine obligations). While ``noc_rst_n`` is asserted
it must cancel every descriptor that it has accepted, a cancelled descriptor
must write nothing more to the slab buffer and send no completion, and the
engine must hold ``dma_cpl_valid`` low and ignore ``dma_desc_valid``. A core
reset alone does not concern the DMA engine. The top level must therefore
route the same ``noc_rst_n`` to the block and to the DMA engine that serves
it.

Scan
----

Every flop of the block is a scan flop on one of 16 chains. ``scan_en`` and
``test_mode`` must be 1 for the whole shift, and ``rst_n`` and ``noc_rst_n``
must be held at 1, so that nothing is in reset while the chains shift. Both
clocks shift at 10 ns. ``scan_en`` and ``test_mode`` are 0 in the functional
mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Bit at ``scan_out`` after L shifts, L the length
   * - 0 to 13
     - 483
     - ``clk``
     - inverted
   * - 14
     - 473
     - ``clk``
     - inverted
   * - 15
     - 184
     - ``noc_clk``
     - as shifted in

The kit's scan flop has only an inverted output, so every stage of a chain
inverts, and a chain of odd length returns its input inverted. The order of
every chain is in ``scan_chains.txt`` in the build folder, and ``make
scan-shift`` simulates every chain on the final netlist.

Spare cells
-----------

The block carries spare cells, so that a change after its base layers are
frozen can be made on metal alone: spares are connected, existing connections
are cut, and every cell and base mask stays as it was. The spares stage of the
flow (``make spares``, between placement and the clock tree) adds them in every
build of the base. It places 36 groups, each of these 15 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversion, and the select of a mux
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AND3x1``
     - 1 each
     - decodes and enables
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - and-or and or-and
   * - ``AO22x1``
     - 1
     - a mux, with one of the inverters on its select
   * - ``XOR2x1``
     - 1
     - compares and parity
   * - ``BUFx2``, ``HB2xp67``
     - 1 each
     - a buffer, and a delay cell for hold
   * - ``SDFHx1``
     - 1
     - a scan flop
   * - ``TIELOx1``
     - 1
     - holds every spare input of the group low

The 540 cells are about 1% of the block's standard cells. A change of the
size that we expect on this block (a control bit, a counter of a few bits or a
changed decode) takes 10 to 40 gates and one to four flops, so two or three
neighbouring groups serve one change without long detours, and the whole set
serves several.

Twenty-four groups stand on an even grid of six columns by four rows, about 29
um apart each way. Twelve more stand where a change is likeliest, at the
centroid of the registers of: the prefetch slots (one group in each quarter of
their spread), the prefetch offer, the ``HINT_DROP`` counter, the issue
register and the rest of ``apc_issue``, the tenant quotas, ``REL_UNDERFLOW``,
and the directory's WB status and WB operation. A place that falls inside a
macro, within 3 um of it, or within 8 um of the edge that holds its signal
pins moves sideways to the nearest free edge, since the SRAM pin nets and
their hold buffers crowd M2 and M3 at that edge. The cells of a group stand in
two rows with two sites between neighbours, which leaves each pin room for an
access via.

The spare flop is clocked from the core clock's root before the tree is
built, so the tree gives it a leaf like any other register. It is stitched
into the nearest core chain and dealt to a chain with its leaf when the chains
are rebuilt on the tree. Its D input is tied low and its QN output drives the
next flop's scan input. Using it connects D and QN only, so no clock net
changes and every chain stays as it is. The gates and ties are ``dont_touch``,
so no repair takes or removes them, and the flops are left free because the
tree builder stops on a ``dont_touch`` register. A change must leave at
least one load on each tie cell, or the cell would count as removed.

In run r23, the first build with spares, they took 56.7 um2 (0.27% of the
die) and 540 of 53,298 standard cells. At the typical corner their leakage was
0.55 uW, and the clock pins of the 36 flops drew 52 uW (0.1% of the block's
power on the workload), with the gates' inputs held low.

CTRL and the spares from release 1.4
------------------------------------

``CTRL`` at ``0x824`` (interface document, section Configuration registers)
came in release 1.3 by a metal-only change on spare cells. Bit 0, ``PF_OFF``,
stops prefetching while it is 1; bits 15 to 1 are reserved, read as 0 and
ignore writes. It resets to 0 on a core reset and keeps its value through a
NoC reset. A write takes effect on the prefetch slot loaded into IS on the
second edge after the write leaves WB (specification, section Prefetch), so no
prefetch lookup is issued after its ``CFG_DONE`` response while ``PF_OFF`` is
1.

From release 1.4 ``CTRL`` is written in the RTL, with the same behaviour at
every port in every cycle (``make lockstep`` compares the two), and the block
is built and signed off as one level, ``apc``, whose views ``make handoff``
writes into ``build/apc``. The 540 spare cells stay in the base with the plan
above. The metal-only ECO scripts of release 1.3 are not kept in the flow,
since no target would run them: a later metal-only change starts from that
release's commit (0a1e658), whose ``eco/README.rst`` gives the steps, and
carries its own netlist patch for the spares of the database it changes.

Hand-off views
--------------

``make handoff`` writes every view into ``build/apc`` from one routed
database. The SS corner is 0.63 V and 100 C, the FF corner 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Make target
   * - ``final.gds``
     - layout, standard cells from the kit's GDS
     - ``make gds``
   * - ``apc.lef``
     - abstract: pins, M1 to M6 obstructed, M7 obstructed between the bands
     - ``make finish``
   * - ``apc_ss.lib``, ``apc_ff.lib``
     - timing model of the functional mode at SS and at FF
     - ``make views``
   * - ``final.v``
     - netlist with the scan chains
     - ``make finish``
   * - ``final.spef``
     - parasitics from the kit's extraction rules, one extraction for both
       corners
     - ``make finish``
   * - ``apc_func.sdc``, ``apc_shift.sdc``
     - clocks, port budgets, loads, derates and exceptions of each mode,
       without port drivers
     - ``make handoff``

The port budgets in the SDC refer to a register clock pin inside the block,
the one nearest the mean clock arrival, so the SDC reads only against
``final.v``. The Liberty model gives the block's own share instead, as setup
and hold constraints and clock-to-output delays at its pins, counted from
the clock pin.

The output cell of every port, and the first cell of every input, is placed
at its pin, so the wire between the model's pin and that cell is a few
microns long (at most 1.94 um in run r18). The model's clock-to-output
tables are built from that cell's own load table, and they do not hold a
long wire behind the pin. In r15, before this step, the scheduler ready
outputs' last buffers stood 77 and 127 um from ``sched_req_ready`` and
``sched_hint_ready``.

Margins on the model
--------------------

``write_timing_model`` sets the block's derates aside, and a derate on the
model cannot restore them in a setup or hold arc, because such an arc takes
the late data path less the early clock path. ``make views`` therefore
writes every setup and hold value of an input as the block's own figure with
the 5% OCV derates of the cells and wires and the 10% derates of the SRAMs,
but without clock uncertainty. The two reset inputs are bounded by
``set_max_delay`` and have no check inside the block, so their arcs stay as
``write_timing_model`` writes them.

The top level must apply these margins to each copy:

.. list-table::
   :header-rows: 1

   * - Margin
     - Applied to
     - Value
   * - setup uncertainty
     - ``clk`` and ``noc_clk`` at the top level, so on the model's setup arcs
     - 35 ps on ``clk``, 30 ps on ``noc_clk``
   * - hold uncertainty
     - both clocks, so on the model's hold arcs
     - 8 ps
   * - OCV derate on the instance
     - ``set_timing_derate -cell_delay -late 1.05`` and ``-early 0.95`` on
       every ``apc`` instance, so on the clock-to-output arcs
     - 1.05 late, 0.95 early

The derate on the instance does not touch the check arcs, which already
carry the block's derates. A top level that derates every cell with
``-cell_check`` as well must exclude the ``apc`` instances from it.

Tolerance
---------

``make compare-views`` times ten inputs and eight outputs of the three
interfaces in the routed block at SS and at FF, and compares each figure with
the model under the margins above. A figure agrees when the model is within
5 ps or 1% of the block's figure, whichever is larger. Every figure outside
that tolerance must be listed with its cause in
``scripts/compare_views_known.txt``, and the comparison fails on any figure
outside it that is not listed.

The model has one clock-to-output table, which is read for the early and the
late path alike. The earliest clock-to-output of a port can be far shorter
than its latest, so the early figures of the outputs are listed as known. At
a neighbour's hold check the model is then optimistic by up to the amount
listed, and the top level should take the hold figures of the outputs from
the netlist and SPEF. In run r22 the model's early figures lay up to 20.0 ps
(SS) and 11.7 ps (FF) above the block's, on the scheduler ready outputs; in
run r27, up to 20.0 ps (SS) and 11.8 ps (FF), for the ECO's views and the
base's alike; in run r31 (release 1.4), up to 19.4 ps (SS) and 11.1 ps (FF),
on ``sched_req_ready``, with 16 figures at SS and 11 at FF outside the
tolerance, every one of them listed, and every late figure within it.

What rests on estimates
-----------------------

The four SRAM types are the kit's fake macros. Their Liberty exists at the
typical corner only and is read into both SS and FF, with 10% derates instead
of the 5% used for the cells. Their GDS cells are empty, because the kit
has no layout for them, so ``final.gds`` holds only their outlines and pins
from the LEF and is not a manufacturable layout of the macros. Power and IR
drop rest on the same views and are estimates.

Not checked
-----------

No top-level run has read the abstract, so the pin access of the obstructed
layers and the supply connection at the feed points are untested. The
mirrored orientations have not been placed or timed. No Liberty model is
written for the shift mode or for the typical corner. Crosstalk from
top-level wires in the bands onto the block is not analysed.
