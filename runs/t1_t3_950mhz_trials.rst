t1 to t3: first trials at 950 MHz
=================================

The trials build the block with ``clk`` at 1052.6 ps from clean build
folders, each from a clone of the commit named in the run table, with the
stages pinned to 4 threads while other trials and checks shared the 15 cores.
None of them is a run of record, and none reached detailed routing with the
gate of ``flow/route.tcl`` passed.

t1: the RTL of release 1.3 with CTRL, at the new period
-------------------------------------------------------

t1 is the first landing's RTL (``CTRL`` in the RTL, nothing else changed for
timing), with the new constraints. Placement gave -76.5 ps with ideal clocks
(total -5.9 ns), worst from ``u_ingress.count[1]_reg`` through issue's request
match and the release queue's shifts to ``u_release.g_entry[0].frame[3]_reg``
in 24 cells. The tree stage started repair at -158.2 ps (total -95.6 ns) and
ended at +0.1 ps with 1,216 hold buffers and 0.9% SLVT.

Global routing then read -210.4 ps before repair, from
``u_prefetch.g_tenant[6].under_quota_reg`` in the east to
``u_prefetch.offer_set[3]_reg``. On the tree stage's placement estimates the
same path had +6.9 ps: the launch clock reached the quota register at 400.8
ps and the offer register at 346.7 ps, and on the global routes the capture
clock arrived 38 ps earlier still while the data took 225 ps more, mostly on
wires of 80 um and more across the block (one ``AO21x1`` stage 126.7 ps,
one ``INVx1`` with 189 ps of slew). Global routing needed seven extra
iterations to remove overflow and ended at 500,658 um of wire.

Probes in t1's global-route stage showed where its repair was lost::

  global_route: routed, setup -210.4 ps (total -20333.7) at SS
  global_route: probe after setup repair, setup -12.5 ps (total -231.6)
  global_route: probe after legalizing, setup -12.5 ps (total -231.6)
  global_route: probe after rerouting, setup -140.3 ps (total -7703.2)

The repair's changed nets, routed again, came out far longer than repair had
estimated them (``u_issue.is_op[74]_reg`` drove 27.3 fF at 350.8 ps of slew
after the reroute). Legalizing cost nothing.

t1b: repair in passes
---------------------

t1b ran the new global-route stage on t1's tree: setup repair, legalizing,
rerouting and re-estimating in up to three passes, each on the routes of the
pass before::

  global_route: setup pass 1, setup -140.3 ps (total -7703.2) at SS
  global_route: setup pass 2, setup 0.7 ps (total 0.0) at SS
  global_route: setup at SS after repair (ps)      0.7 (total 0.0)
  global_route: hold at FF after repair (ps)       0.8 (total 0.0)

with 2.4% SLVT (1,298 of 53,209 cells). The stage took about 60 minutes on
4 threads beside the other trials.

t1b was then routed by hand with the gate overridden, since t1's placement
was below 0 ps, with the stage scripts of the same commit on 6 threads. The
router was clean after nine passes (27,532, 5,747, 4,683, 215, 22, 5, 3, 3,
0 violations), in about two hours beside the other trials. On the extracted
wires, as the timing ECO reads them::

  eco: routed, setup 3.6 ps (total 0.0) at SS, hold 8.6 ps (total 0.0) at FF
  eco: 0 slew and capacitance violations
  eco: clock clk, 218 port registers, mean arrival 326.6 ps at SS, largest distance 51.8 ps
  eco: 10 clock leaves over 50 ps at SS, 2 port registers over 40 ps before their mean

So with the passes, release 1.3's logic keeps at 1.0526 ns the slack that
global routing left it (+0.7 ps there, +3.6 ps on the extracted wires). Its
timing ECO was started after this record, and its placement still misses
the routing gate.

t2: slot gates and the response port
------------------------------------

t2 adds the prefetch slot gates that open on early terms, the response
registers that take both next values ahead of ``cmp_resp_ready``, and setup
repair at placement. The slot flops' D pins now carry the whole insert
decode, so placement started its repair at -117.4 ps (total -208.2 ns) on
``u_prefetch.g_slot[42].hint[9]_reg/D`` and ended at -76.5 ps (total -129.7
ns). The tree stage started at -146.8 ps and ended at -1.4 ps setup and -1.5
ps hold, with 1.7% SLVT. No ICG enable was among the worst paths on the tree.

t3
--

t3 adds the release queue, ingress and issue changes to t2. Placement
ended its repair at -39.3 ps (total -34.3 ns), and every one of its worst
paths now runs from the hint port register ``u_prefetch.port_data`` to the
slot hints: the release queue, issue and ingress no longer appear. The tree
stage started repair at -105.8 ps (total -151.1 ns) and ended at -2.6 ps
setup (total -55.8 ps) and +7.5 ps hold, with 0.6% SLVT (327 of 53,734
cells), its worst paths again from ``port_data`` to the slot hints. Both
stages miss the routing gate.

The prefetch rework
-------------------

The prefetch queue was then reworked on c7c0a3b, judged by placements of its
own (``make place``, 4 threads). The step on the hint pins is compared in
two parts with every slot's hint on the edge that registers it, and a
registered move code picks the part that belongs to each slot, so
``goes_before`` starts at flops; ``marked`` holds a thermometer; each slot
keeps its tenant's quota state one edge ahead; and the late selects (take,
drop, returns, demand step) pick among values formed in advance.

.. list-table::
   :header-rows: 1

   * - Placement
     - Block worst / total (ps)
     - ``u_prefetch`` worst (ps)
     - Below 0 / below +60 ps
   * - c7c0a3b
     - -118.2 / -210,174.8
     - -118.2 (hint from ``port_data``)
     - 2,179 / 2,202
   * - one compare flop per slot
     - -216.3 / -15,310.0
     - -216.3 (the compare at the pins)
     - 243 / 697
   * - 380fab1, two-part compare
     - -31.6 / -1,647.4
     - -11.0 (``quota_ahead`` from ``u_directory.wb_op``)
     - 10 / 107

The block's worst in the last placement runs from ``rst_n`` into
``u_scoreboard``. Synthesis gave 53,587 cells (+2,759) and 7,929 flops (+261),
6,948.0 um2 (+5.2%). On main with t3's changes (62505f2) ``make lockstep``
passed its 15 runs, but CI's mutants check caught only 25 of 30 mutants
(83.3%, at least 85% needed)::

  survivor 4 (all): rtl/apc_prefetch.sv:671: u_prefetch.g_tenant[13].inuse_value[4] inverted in 'inuse_value - 8'd1'
  survivor 24 (all): rtl/apc_prefetch.sv:669: u_prefetch.g_tenant[10].inuse_value[6] stuck at 0 in 'inuse_value == quota_next'
  survivor 29 (all): rtl/apc_prefetch.sv:679: u_prefetch.g_tenant[3].inuse_less stuck at 0 in '2'b11: begin'
  survivor 94 (control): rtl/apc_prefetch.sv:449: u_prefetch.load_high[13] stuck at 1 in 'hold[slot] || load_high[slot]'
  survivor 1 (all): rtl/apc_release.sv:65: u_release.popped[1] stuck at 0 in 'a[x] & b[k - x]'

so the rework was reverted before landing. Its quota compares of INUSE
against QUOTA and its neighbours, and the move code's hold term, need tests
that reach them, which are still to be written with ``tb/`` locked. Survivor
1 is in the release queue of t3: CI on e03381b drew it too and passed with it
and survivors 16 and 107 (design review, Surviving mutants).

What follows: the directory's CMP loop and the remaining offer and quota
paths, then a trial that must meet the routing gate.
