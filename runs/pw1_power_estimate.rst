pw1: power estimate on the workload, calibrated on r15
======================================================

The power estimate simulates the synthesized netlist under the testbench's
sustained workload (``+test=workload``) with Verilator, writes the switching
activity as SAIF, and runs ``report_power`` at the typical corner on the
database of one stage, adding the specification's 2 mW for each SRAM. The
window is the whole workload run (7,617 ns, 6,477 cycles of ``clk``), which
is the window that ``signoff`` averages. All figures below are from r15's
``synth.v`` with r15's ``place.odb``, ``cts.odb`` and ``final.odb`` (the
last with ``final.spef``).

Annotation
----------

The first estimate annotated only 11% of the pins. Verilator inlines the cell
and SRAM models into the flat netlist, so only the flops kept a scope of
their own in the SAIF, and the nets named ``_N_`` were left out of the trace
altogether. Keeping the models as modules (``no_inline`` for every cell and
macro model) was tried first. Verilator wrote the model, but gcc had not
finished its precompiled header after 20 minutes and the build was stopped.

The activity script now traces the underscore nets (``--trace-underscore``)
and gives every pin of the netlist the activity of the net it is connected
to, as one SAIF scope per instance. Because the netlist has no wire delay, a
pin sees exactly what its net does. On r15 this covers every pin of the
synthesized netlist::

   power_activity: build/apc/synth.v, window run, simulated in 825 s
   BENCH PASS
   saif_pins: 181642 of 181642 instance pins of build/apc/synth.v on a net of the SAIF, 49558 instances

OpenSTA takes the activity of a pin on a clock network from its clock and
sets the SAIF aside, and a pin held by case analysis is constant, so those
pins count as annotated. The SRAM clock check reads the SAIF's own entry for
each of the 11 SRAM clock pins, and every one is present. The pins of cells
that the flow adds after synthesis are not in the SAIF and take propagated
activity: the clock tree, repair and hold buffers. Counted over every pin of
the database, the share was 84.9% at the final stage, under the estimate's
90%, and the estimate reported FAIL at every stage. The share is now taken
over the cells that the SAIF holds, and the pins of cells added by the flow
are counted apart. The scan inputs of the swapped flops stay in the share
unannotated, which is most of the 9.3% left::

   power_estimate: 169655 of 187128 pins of simulated cells annotated (90.7%), 13228 pins of cells added by the flow
   power_estimate: pins by origin of activity: saif 167332 propagated 15324 clock 2323 unknown 2149

Calibration on r15
------------------

Figures in mW. Signoff's figures are from its r15 report (``power`` check,
100% of 200,356 pins annotated).

.. list-table::
   :header-rows: 1

   * - Group
     - place
     - cts
     - final (SPEF)
     - signoff
   * - macro
     - 42.23
     - 42.23
     - 42.23
     - 42.28
   * - clock
     - 0.14
     - 3.26
     - 3.22
     - 3.22
   * - sequential
     - 3.02
     - 3.00
     - 3.00
     - 3.02
   * - combinational
     - 4.56
     - 4.66
     - 4.80
     - 4.70
   * - total
     - 49.95
     - 53.16
     - 53.26
     - 53.21
   * - pins of simulated cells annotated
     - 90.7%
     - 90.7%
     - 90.7%
     - 100% of all pins

At the final stage the estimate is 0.05 mW (0.1%) over signoff. The clock
tree buffers come to 3.131 mW against signoff's 3.129 mW and the hold
buffers to 0.136 mW against 0.135 mW, although the estimate gives them
propagated activity. The clock group is therefore the same once the tree
exists. At placement the clocks are ideal and the tree is missing, which is
the 3.1 mW that the placed estimate lacks. The SRAMs' Liberty power is
26.23 mW against 26.28 mW.

The remaining difference is in the combinational group (+0.11 mW at final).
signoff simulates the final netlist, so it counts the scan inputs, the
placement buffers and the hold buffers with their own activity and reads its
own extraction (``parasitics`` group, TT), where the estimate propagates
activity through the cells that synthesis did not write and reads the flow's
``final.spef``. The two simulations agree on the clocks (12,954 toggles of
``clk`` in both) and neither counts glitches, because both take one value per
time step from a zero-delay netlist. The estimate on the placed database,
with placement-estimated wires, reads 0.24 mW less combinational power than
the final one.

Clock-gated SRAMs
-----------------

The same estimate ran on the netlist in which every SRAM clock pin is driven
by a clock gate, with the SAIF of that netlist (``make power-activity`` on
its ``synth.v``, workload passed), on the placement and the tree stage of
run r20. The gated clock nets are not clock networks for OpenSTA, so their
power comes from the SAIF.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - r20 place
     - r20 cts
     - r15 cts
   * - macro
     - 30.65
     - 30.65
     - 42.23
   * - clock
     - 0.21
     - 3.32
     - 3.26
   * - sequential
     - 2.99
     - 2.97
     - 3.00
   * - combinational
     - 4.52
     - 4.62
     - 4.66
   * - total
     - 38.37
     - 41.55
     - 53.16
   * - pins of simulated cells annotated
     - 90.7%
     - 90.7%
     - 90.7%

Toggles per ``clk`` cycle at each SRAM clock pin (2.00 is a free clock) and
the enable's share of time at 1, from the SAIF:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin
     - Toggles
     - Enable
     - Liberty (mW)
   * - ``u_directory.g_tag[0].u_tag.u_macro``
     - ``clk``
     - 1.085
     - 0.542
     - 1.376
   * - ``u_directory.g_tag[1].u_tag.u_macro``
     - ``clk``
     - 1.070
     - 0.535
     - 1.358
   * - ``u_directory.g_tag[2].u_tag.u_macro``
     - ``clk``
     - 1.041
     - 0.520
     - 1.325
   * - ``u_directory.g_tag[3].u_tag.u_macro``
     - ``clk``
     - 1.022
     - 0.511
     - 1.304
   * - ``u_directory.u_age.u_macro``
     - ``wclk`` / ``rclk``
     - 0.944 / 0.865
     - 0.472 / 0.432
     - 2.207
   * - ``u_directory.u_desc.u_macro``
     - ``clk``
     - 0.993
     - 0.497
     - 1.270
   * - ``u_directory.u_pin.u_macro``
     - ``wclk`` / ``rclk``
     - 1.800 / 1.720
     - 0.900 / 0.860
     - 4.155
   * - ``u_fill.u_tracker.u_macro``
     - ``wclk`` / ``rclk``
     - 0.443 / 0.885
     - 0.221 / 0.442
     - 1.653

Each gated clock toggles twice per enabled cycle, so the toggle rate is twice
the enable duty. The SRAMs' Liberty power falls from 26.23 to 14.65 mW. The
specification's 2 mW per SRAM is a fixed adder and does not follow the gating.

Bad inputs
----------

``make power-cases`` runs the estimate on a SAIF of the ports only, on the
workload's SAIF without the SRAM clock entries, and with a SPEF that is not
there. Each must fail with its own message. On the gated netlist's
``place.odb``, with the share taken over the simulated cells, each did::

   make_cases: no_sram_clocks.saif without 12 clock nets
   ports_only.log:power_estimate: FAIL no cell of build/apc/place.odb is a scope of tests/cases/power_estimate/ports_only.saif
   no_sram_clocks.log:power_estimate: FAIL SRAM clock pins without activity: u_directory.g_tag[0].u_tag.u_macro/clk, ...
   missing_spef.log:power_estimate: FAIL cannot read build/cases/power_estimate/missing.spef

Not run
-------

The window of the cycles 400 to 3600 of the sustained phase (``measured``)
was not rerun after the annotation fix.
