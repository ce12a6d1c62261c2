c17: clock pin placed from the macro columns
=============================================

Since c10 the floorplan script fixed ``clk`` on M5 at x 86.412 um (pin
centre), a number taken from the register centroid of r7's placement
(86.2, 59.5 um), and ``rst_n`` 0.48 um east of it. The number would have
stayed behind if the macro columns moved. The script now reads the boxes of
the west column (tags of ways 0 to 3 and the age file) and the east column
(tags of ways 4 to 7 and the pin file), found by master and instance name,
and puts ``clk`` on the M5 track of the track grid nearest the centre line of
the channel between the west column's east edge and the east column's west
edge. ``rst_n`` goes 0.48 um (ten M5 tracks) east of it, as before. The scan
and test pins stay with the pin placer, whose rule never used the clock's
track.

The floorplan log of c17 reads::

  floorplan: channel from 70.632 to 102.416 um, clk on M5 at x 86.508 um, rst_n at x 86.988 um

The channel's centre line is at 86.524 um, and the nearest M5 track is 16 nm
west of it. The pin moves 0.096 um east of r15's place. In the final pin
placement (``place.odb`` of c17) the south edge reads, low edges in um:

.. list-table::
   :header-rows: 1

   * - Pin
     - r15
     - c17
   * - ``clk``
     - 86.400
     - 86.496
   * - ``rst_n``
     - 86.880
     - 86.976
   * - ``scan_in[15:0]``
     - 86.976 to 88.416
     - 87.072 to 88.512
   * - ``scan_out[15:0]``
     - 91.584 to 93.024
     - 91.680 to 93.120
   * - ``scan_en``
     - 3.744
     - 8.064
   * - ``test_mode``
     - 137.856
     - 137.856

What was run
------------

c17 is 006feaa with the new clock root in ``flow/floorplan.tcl``. Its
stages up to the tree are those of r15 (49b5185). We ran ``make kit``,
``make floorplan``, ``make place`` and ``make cts`` from a fresh build
folder holding r15's ``synth.v``. Make synthesized again, and the netlist came
out byte for byte equal to r15's. Placement ran twice, the first time on a
floorplan from an earlier form of the script with one more check, and both
gave the same figures. ``make check-floorplan`` on c17's ``cts.odb`` ends
with PASS. The figures below compare
c17's ``place.log`` and ``cts.log`` with r15's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - c17
   * - placement, setup at SS (ps)
     - +38.0
     - +28.9
   * - placement, hold at SS (ps)
     - -13.5
     - -13.0
   * - standard cells after placement
     - 47,702
     - 47,764
   * - on the tree before repair, setup at SS (ps, total)
     - -131.3 (-19,523.8)
     - -105.3 (-7,079.2)
   * - on the tree before repair, hold at FF (ps, total)
     - -81.5 (-8,462.2)
     - -79.8 (-6,259.4)
   * - setup after repair, SS (ps, total)
     - +0.7 (0.0)
     - +0.9 (0.0)
   * - hold after repair, FF (ps, total)
     - +8.0 (0.0)
     - +8.5 (0.0)
   * - mean insertion ``clk``, SS / FF (ps)
     - 326.9 / 196.4
     - 328.4 / 194.8
   * - mean insertion ``noc_clk``, SS / FF (ps)
     - 129.0 / 73.6
     - 141.2 / 81.7
   * - core register mean arrival, SS estimate (ps)
     - 352.1
     - 353.1
   * - chain ends from the mean (ps, estimate)
     - -13.1 to +9.7
     - -11.4 to +5.6
   * - leaves split for slew
     - 19
     - 22
   * - clock buffers
     - 1,140
     - 1,146
   * - hold buffers
     - 1,801
     - 1,747
   * - standard cells
     - 50,665
     - 50,669

The one-pitch move changes the placement as a whole (the placer starts from
a different pin), so the differences are those of a new placement rather
than of the root itself. The ``clk`` insertion stays within 1.6 ps of r15's,
and setup and hold close at the tree stage with 54 fewer hold buffers. The
``noc_clk`` insertion grew by 12 ps although its pin did not move. The place
is kept.

Not checked
-----------

The tree stage does not print the port-register skew, so only the chain
ends, which are port registers, were compared. Global routing, detailed
routing, the ECO and sign-off were not run on c17, and the ``noc_clk``
insertion was not looked into further.
