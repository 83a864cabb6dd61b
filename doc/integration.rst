Integration notes
=================

Almandine-IM2C is delivered to the chip as one hard macro, ``im2c``, of
2259.84 x 1425.06 um on IHP SG13G2. It takes the transmit tap on its north
edge and the receive samples on its west edge, and it sends the cancelled
samples out on its east edge. Its registers are reached over the register
ring on the south edge. This page gives you what you need to place, power,
clock, reset and test the block. What the ports and registers do is in the
interface description.

Unless a figure names another source, it comes from the layout of run 08
(Run 08: limiting paths and clock trees of the final layout), which
``make back`` rebuilt from the sources of commit ``6878f74``. Release 1.0
is commit ``83dc9f9``. Its release run (run 10) rebuilt the same layout
from an empty build folder, with a routed DEF equal byte for byte to that
of run 08, and gave SIGNOFF PASS with the timing-view check passing on it,
so the figures hold for the release.

Release 1.1 is commit ``f9764ad``: the same layout with the memory test
added by a functional ECO (Changes from release 1.0 to release 1.1). Its
figures name runs 12 and 13, and where a section gives none for it,
release 1.0's figure holds for it too. Release 1.2 is commit ``29cd99f``:
release 1.1's layout with a second ECO (Changes from release 1.1 to
release 1.2), whose figures name runs 16 to 18.

The package
-----------

``make views`` writes every view from the final database
(``build/flow/12_finish.odb``) into ``build/flow/views/``, and
``make views-commit`` copies the abstract and the two timing views into
``views/``, where they are committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Corners
   * - Layout (GDS)
     - ``build/flow/im2c.gds``
     - ``make gds``
     - 
   * - Abstract (LEF)
     - ``views/im2c.lef``
     - ``make views``
     - 
   * - Timing model (Liberty)
     - ``views/im2c.slow.lib``, ``views/im2c.fast.lib``
     - ``make views``
     - slow, fast
   * - Netlist
     - ``build/flow/views/im2c.v``
     - ``make views``
     - 
   * - Parasitics (SPEF)
     - ``build/flow/views/im2c.slow.spef``, ``build/flow/views/im2c.fast.spef``
     - ``make views``
     - slow, fast
   * - Block constraints, mode ``func``
     - ``build/flow/views/im2c.sdc``
     - ``make views``
     - 
   * - Register map
     - Interface description, Register map
     - 
     - 
   * - Stage report
     - ``reports/stages.rpt``
     - ``make checks``
     - slow
   * - Fanout report
     - ``reports/fanout.rpt``
     - ``make checks``
     - 
   * - Power feeds assumed by the IR figure
     - ``signoff/im2c.toml``, table ``[power]``
     - ``make power-sources``
     - 
   * - Release 1.1: layout, netlist, SPEF, SDC
     - ``build/eco/mbist/flow/im2c.gds``, ``build/eco/mbist/flow/views/``
     - ``make eco-back``
     - slow, fast
   * - Release 1.1: abstract and timing models
     - ``views/im2c_mbist/im2c.lef``, ``.slow.lib``, ``.fast.lib``
     - ``make eco-views-commit``
     - slow, fast
   * - Release 1.1: stage and fanout reports
     - ``reports/im2c_mbist/``
     - ``make eco-checks``
     - slow
   * - Release 1.2: layout, netlist, SPEF, SDC
     - ``build/eco/mbist2/flow/im2c.gds``, ``build/eco/mbist2/flow/views/``
     - ``make eco2-back``
     - slow, fast
   * - Release 1.2: abstract and timing models
     - ``views/im2c_mbist2/im2c.lef``, ``.slow.lib``, ``.fast.lib``
     - ``make eco2-views-commit``
     - slow, fast
   * - Release 1.2: stage and fanout reports
     - ``reports/im2c_mbist2/``
     - ``make eco2-checks``
     - slow

Each Liberty view and each SPEF file is written in a session of its own at
its corner. The SPEF files come from the kit's nominal extraction rules,
with every capacitance scaled by 1.12 (slow) or 0.88 (fast) through the
``*C_UNIT`` line, as the sign-off timing does. The Liberty views are
written in mode ``func`` from the block constraints without their driving
cells, so ``scan_en``, which that mode holds at 0, has no arc in them.
``make check-timing_model`` times every port of the routed block at both
corners and compares it with the views. On the layout of run 08 it found
all 1020 setup, hold, clock-to-output and insertion arcs within 1 % or
5 ps of the block, the largest difference being 2.88 ps.

The netlist holds every cell of the layout, fill cells included. The
stage and fanout reports are renewed only from the finished layout, and
each names its database and commit in its header.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memories
     - Used for
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold, the slow views, the stage report
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - power and IR drop
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold, the fast views

The sign-off command uses the kit's three standard corners, since the
locked limits name none. The kit has no fast memory view at -40 C, so the
flow and the fast views use the -55 C one. Every timing corner has 5 %
on-chip variation (derates of 0.95 and 1.05 on cells and wires), a setup
uncertainty of 0.22 ns and a hold uncertainty of 0.05 ns.

Outline, pins and blockages
---------------------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner, 2259.84 um wide (east-west) and 1425.06 um high. The memories sit
in the four corners. The north and south pins use the gaps between them.
Signal pins are 0.2 um wide and 0.72 um deep, at a pitch of 0.96 um on
Metal2 and 0.84 um on Metal3.

The tables of this section and the strap table of the next one are
generated from ``views/im2c.lef`` of run 08 by
``python3 scripts/lef_summary.py views/im2c.lef``.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - North
     - Metal2
     - 25
     - x = 815.42 to 838.66
     - ``tx_i[11:0]``, ``tx_q[11:0]``, ``tx_valid``
   * - West
     - Metal3
     - 33
     - y = 784.88 to 811.96
     - ``rx_i[15:0]``, ``rx_q[15:0]``, ``rx_valid``
   * - East
     - Metal3
     - 33
     - y = 784.88 to 811.96
     - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``
   * - South
     - Metal2
     - 4
     - x = 732.86 to 735.94
     - ``scan_in[3:0]``
   * - South
     - Metal2
     - 1
     - x = 964.22 to 964.42
     - ``rst_dsp_n``
   * - South
     - Metal2
     - 1
     - x = 1057.34 to 1057.54
     - ``scan_en``
   * - South
     - Metal2
     - 1
     - x = 1182.14 to 1182.34
     - ``clk_dsp``
   * - South
     - Metal2
     - 8
     - x = 1312.70 to 1323.46
     - ``scan_out[7:0]``
   * - South
     - Metal2
     - 24
     - x = 1504.70 to 1526.98
     - ``clk_ring``, ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``, ``ring_out_frame``, ``rst_ring_n``, ``scan_in[7:4]``

.. list-table:: Blockages
   :header-rows: 1

   * - Layer
     - Blockage shapes
     - Share of the block
   * - Metal1
     - 1
     - 100.0 %
   * - Metal2
     - 1
     - 100.0 %
   * - Metal3
     - 1
     - 100.0 %
   * - Metal4
     - 1
     - 100.0 %
   * - Metal5
     - 1
     - 100.0 %
   * - TopMetal1
     - 1
     - 100.0 %

Every layer from Metal1 to TopMetal1 is blocked over the whole outline, so
you can route across the block on TopMetal2 only. The signal pins are
reached from outside the outline on their own layer. The receive pins face
the abutting receive decimator and the output pins the channel filter, at
the same height, so both can abut with straight Metal3 wires. The transmit
tap is routed across the die from the transmit front end and has the
larger input budget (4.1 ns) for that reason.

Power
-----

The block's supply pins are vertical TopMetal1 straps over the full
height. They are drawn by the power grid stage from the flow settings
``GRID_STRAP_WIDTH``, ``GRID_STRAP_PITCH`` and ``GRID_STRAP_OFFSET``
(``flow/config.mk``). VSS and VDD alternate 37.8 um apart.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First center x (um)
     - Length (um)
   * - ``VDD``
     - TopMetal1
     - 29
     - 2.2
     - 75.6
     - 61.48
     - 1425.06
   * - ``VSS``
     - TopMetal1
     - 30
     - 2.2
     - 75.6
     - 23.68
     - 1425.06

Inside the block, Metal1 followpins 0.44 um wide feed the cell rows, and
Metal5 straps 2.0 um wide at a pitch of 20 um join each memory's Metal4
supply pins to the TopMetal1 straps.

You connect the block from horizontal TopMetal2 straps of the chip grid,
with a TopVia2 array at every crossing of a TopMetal2 strap with a
TopMetal1 strap of its net. The block's IR drop was judged with a feed at
each such crossing, every 100 um from y = 50 um to y = 1350 um, which
gives 406 feeds on VDD and 420 on VSS. These are the ``[power]`` sources of
the sign-off configuration, generated by ``scripts/power_sources.py``
(``make power-sources``). Your grid must therefore cross the block with
TopMetal2 straps of each net at a pitch of 100 um or less.

The specification allows a static drop of 3 % of the supply on each rail,
shared between the block and the chip, since the two drops add. The
table gives the block's part and what is left for your grid from the
supply to the feeds. The drops come from the sign-off command's power and
IR checks run on the layout of run 08 at the typical corner
(``signoff run signoff/im2c.toml --only power,ir``). They equal those of
runs 07 and 10 (81.4 mW, 1.23 mV on VDD). The IR check loads each rail with the
whole power of the workload below, so the current per rail is derived as
81.44 mW / 1.20 V.

.. list-table:: Static drop per rail at 1.20 V
   :header-rows: 1

   * - Rail
     - Current (mA)
     - Block drop (mV)
     - Block drop (%)
     - Left for the chip (%)
     - Left for the chip (mV)
   * - ``VDD``
     - 67.9
     - 1.23
     - 0.10
     - 2.90
     - 34.8
   * - ``VSS``
     - 67.9
     - 1.13
     - 0.09
     - 2.91
     - 34.9

The worst drop on both rails lies at the output buffers on the east edge
(x = 2248.8 um, y = 805 to 809 um). The figures are static and average
over the workload. Dynamic drop, the slow corner's supply and glitch power
were not analyzed.

Clocks
------

The block has two clocks, each with its own tree from its south pin.
``clk_dsp`` runs at 133 MHz (7.518 ns) and clocks everything but the ring
node. ``clk_ring`` runs at 40 MHz (25 ns), is asynchronous to ``clk_dsp``
and clocks the ring node only. The two meet only at the ring handshake,
through synchronizers inside the block.

Insertion delay below is the clock arrival at the register clock pins from
the block's clock pin, midway between early and late, as ``make paths``
reports it in ``build/paths/clock_trees.txt`` (run 08). It is timed with
the ``sg13g2_buf_4`` driver that the block constraints put on every input,
clock pins included, whereas the Liberty views assume no driver. Register
skew is the most less the least.

.. list-table:: Register insertion delay, mode func (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Least
     - Mean
     - Most
     - Register skew
   * - ``clk_dsp``
     - slow
     - 10,494
     - 1.327
     - 1.428
     - 1.540
     - 0.213
   * - ``clk_dsp``
     - fast
     - 10,494
     - 0.551
     - 0.594
     - 0.640
     - 0.089
   * - ``clk_ring``
     - slow
     - 294
     - 0.742
     - 0.750
     - 0.755
     - 0.013
   * - ``clk_ring``
     - fast
     - 294
     - 0.308
     - 0.312
     - 0.314
     - 0.007

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, indexed by the transition
at the pin. At zero transition the rising-edge values are as below. The
timing-model check (``make check-timing_model``) read them on the layout
of run 08 and found them equal to the block's own.

.. list-table:: Liberty insertion delay, rising edge, zero transition (ns)
   :header-rows: 1

   * - Clock
     - Slow, least to most
     - Fast, least to most
   * - ``clk_dsp``
     - 0.580 to 1.465
     - 0.256 to 0.614
   * - ``clk_ring``
     - 0.658 to 0.672
     - 0.280 to 0.287

The least ``clk_dsp`` arrival in the views is well below that of the
registers because it is the memories' clock pins. The tree clocks them
ahead of the register leaves on purpose (0.35 to 0.77 ns at the slow
corner in run 08), which buys setup on the memory read paths. For the same
reason the timer's path skew on ``clk_dsp`` is larger than the register
skew: 0.980 ns for setup and -0.897 ns for hold at the slow corner.

Of the ``clk_dsp`` registers, 3,930 (37.4 %) are clocked through one of
95 clock gates (``sg13g2_slgcp_1``). Each gate's test enable is
``scan_en``, so every gate is open during scan shift. No ``clk_ring``
register is gated. The gates are inside the block and need nothing from
you.

The port budgets (Interface description, Ports) count from the mean clock
arrival at the block's registers, not from its clock pins. The port
registers lay within 0.091 ns of that mean in run 10. Your registers that
talk to the block must therefore be clocked in step with the block's
register mean, that is, your tree must balance each block clock pin as a
sink with an insertion delay of 1.428 ns (slow) or 0.594 ns (fast) for
``clk_dsp``, and 0.750 ns or 0.312 ns for ``clk_ring``. Do not balance
against the least or most value of the Liberty views, which span the
early memory pins. Timing the chip with the Liberty views needs no extra
latency on the block's clock pins, because their port arcs already hold
the insertion delay.

Resets
------

``rst_dsp_n`` and ``rst_ring_n`` are active low and asynchronous. Each
enters its own domain through a synchronizer (``reset_sync``, two flops
cleared at once and released on the second clock edge), behind which the
reset acts synchronously. Both clocks must therefore run while a reset is
low and after it rises. You need no reset synchronizer of your own. The
reset wires are bounded to 7.5 ns in the block constraints and have no
hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After it rises
   * - ``rst_dsp_n``
     - Valids sampled from the third rising edge of ``clk_dsp`` after the
       fall are ignored, and ``out_valid`` is low. Weights, matrix and
       alignment return to their reset values. The ring keeps forwarding,
       and frames for this node leave with the done bit clear.
     - A valid is accepted from the fourth rising edge of ``clk_dsp`` after
       the edge that first samples ``rst_dsp_n`` high.
   * - ``rst_ring_n``
     - The ring output is idle (zero, frame low), bytes are dropped, and the
       DSP keeps cancelling.
     - Bytes are forwarded from the third rising edge of ``clk_ring``. No
       frame is decoded until ``ring_in_frame`` has been sampled low once.

The first register access that is sure to be served is one whose frame
arrives once both domains have been out of reset for six ``clk_ring``
cycles. A frame that arrives earlier is served only if its access
completes before its header leaves, and otherwise leaves with the done bit
clear. Your ring master must check the done bit and repeat an access that
returns it clear. The full rules are in the interface description (Sample
streams, Ring frames) and the specification (Clocks, resets and modes).

Test
----

Every register is a scan flop. There are eight chains, ``scan_in[k]`` to
``scan_out[k]``, with the lengths that the scan stitch stage of run 08
logged (``build/flow/5_scan_stitch.log``). The ``clk_dsp`` chains are
balanced within one flop. No chain mixes the two clocks, and none ends on
the first stage of a synchronizer. In run 10 the scan check
(``make check-scan``) shifted a pattern through all eight chains on the
routed netlist and read back exactly their lengths.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.0
     - Flops, release 1.1
     - Flops, release 1.2
   * - 0
     - ``clk_dsp``
     - 1,500
     - 1,588
     - 1,588
   * - 1 to 3
     - ``clk_dsp``
     - 1,499 each
     - 1,588 each
     - 1,589 each
   * - 4
     - ``clk_dsp``
     - 1,499
     - 1,588
     - 1,588
   * - 5
     - ``clk_dsp``
     - 1,499
     - 1,587
     - 1,589
   * - 6
     - ``clk_dsp``
     - 1,499
     - 1,587
     - 1,588
   * - 7
     - ``clk_ring``
     - 294
     - 294
     - 294

Release 1.1's 620 new flops were spliced into chains 0 to 6 by the ECO's
scan stage (``build/eco/mbist/flow/4_scan.log``), near the memories whose
engines they belong to, and ``make eco-checks`` shifted through all eight
chains of the ECO's routed netlist (run 12). Release 1.2 adds six engine
flops, spliced into chains 1, 2, 3, 5 and 6 by its own scan stage
(``build/eco/mbist2/flow/4_scan.log``). No engine flop is the first or last
flop of a chain, so the scan ports keep their timing.

In shift mode (``constraints/shift.sdc``) both clocks run at 25 MHz
(40 ns), ``scan_en`` is held at 1, and every port has 16 ns each way. In
functional mode ``scan_en`` must be 0. ``scan_en`` reaches the flops
through its own tree of ``sg13g2_buf_4`` buffers with at most 8 loads each.
The Liberty views cover mode ``func`` only, so you time the scan ports in
shift mode from the netlist and SPEF or against the 16 ns budgets. No
capture mode is constrained and no test patterns were generated for this
release.

Memory test
^^^^^^^^^^^

Releases 1.1 and 1.2 test every memory array at speed with its own march engine
(specification, Memory test). Your test program runs it over the ring
with ``clk_dsp`` at 133 MHz and ``clk_ring`` running, ``scan_en`` at 0 and
both resets released. The registers are in the interface description
(Register map, 0x10 to 0x13).

.. list-table::
   :header-rows: 1

   * - Step
     - Ring frame
     - Why
   * - 1
     - write ``CONTROL`` (0x00) with 0x1: cancel on, adapt off
     - a start is refused while adaptation is on
   * - 2
     - read ``STATUS`` (0x08) until bit 1 (idle) is 1
     - the adapt enable latches at the next boundary pair, at most
       ``STEP_INTERVAL`` pairs later (693 cycles at the reset value)
   * - 3
     - write ``MBIST_CONTROL`` (0x10) with 0xF1: all four memories, start
     - the test takes 5128 cycles of ``clk_dsp`` (38.55 us)
   * - 4
     - read ``MBIST_STATUS`` (0x11) until bit 1 (done) is 1
     - a read while the test runs returns busy (bit 0)
   * - 5
     - read ``MBIST_STATUS``, ``MBIST_FAIL_ADDRESS`` (0x12) and
       ``MBIST_CYCLES`` (0x13)
     - the block passes when bits 7:4 of ``MBIST_STATUS`` are 0 and
       ``MBIST_CYCLES`` reads 5128
   * - 6
     - write ``CONTROL`` with 0x3 to adapt again
     - the solver restarts at the first boundary after done

If ``MBIST_STATUS`` bit 2 (refused) is set after step 3, the start came
while adaptation was still on, and nothing ran. A failing memory k sets
bit 4 + k and gives its first failing address in bits 7 + 8k to 8k of
``MBIST_FAIL_ADDRESS``, with the march element and background of that
read in ``MBIST_STATUS``. The specification lists which first failure
each kind of fault gives, so a diagnosis can start from those three
fields. The cancel path keeps running on its last kernel during the test.
The test overwrites the matrix, history and window memories, and the
solver restarts from P0 after it, so the cancellation needs about 32 steps
to recover, as after a DSP reset.

Release 1.2's test covers every cell of the four arrays for stuck-at,
transition, address decoder and coupling faults between any two words,
consecutive words of a bank included, in the solid and the alternating
background, on each port in the direction in which the block uses it. On a
bank it also works both ports in one cycle, reading the other page's word
of the column that port B writes, so a write that disturbs a read in the
same column is found. The specification gives the first failure of each
kind of fault (Memory test, Results). The test still takes 5128 cycles. It
leaves untested:

- the byte mask, which is held at all ones as in functional writes,
- the unused port directions: writes on a bank's port A and reads on its
  port B,
- the logic around the memories under scan. The macros stay black boxes to
  scan, since no bypass from a memory's inputs to its read data exists,
  and the memory test checks the paths to and from the arrays only as far
  as the engines drive and capture them,
- retention and faults that only other data backgrounds show,
- a read on port A disturbing a write on port B, and any pairing of the
  two ports other than a word and the word 128 addresses away.

Release 1.1's test also leaves untested on the banks:

- coupling between consecutive addresses where a rise of one word sets the
  next word the march visits, or a fall clears it. In march elements 1 to
  4 port A reads address a+1 in the cycle in which port B writes address
  a, and a+1 is rewritten in the next cycle, so that disturbance is never
  read back. With the two-way column mux consecutive words are neighbouring
  cells of one row. The other two kinds of coupling between them are found,
- a write on port B disturbing a read on port A in the same column, since
  release 1.1 never enables both ports in one column at once.

A DSP reset aborts a test, and every memory test register returns to its
reset value. A ring reset leaves it running, and you read the result once
the ring is out of reset. During scan shift ``scan_en`` holds every
``BIST_EN`` low, and the engines' flops shift with the rest. In release
1.2 each engine's clock gate opens for scan shift through its test enable
and otherwise only from the start request to the posted result, so an idle
engine's flops get no clock edge.

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 is release 1.0's layout with the memory test added by a
functional ECO. For the chip:

- The outline, the pins, their order and shapes, and the abstract are
  unchanged. ``views/im2c_mbist/im2c.lef`` equals ``views/im2c.lef`` byte
  for byte, and the macro keeps its name, ``im2c``.
- No pin, clock, reset or clock domain crossing is added. The memory test is
  reached over the ring, and its flops are on ``clk_dsp``.
- The register map gains 0x10 to 0x13 (Interface description, Register
  map). Address 0x10 read 0 in release 1.0 and reads ``MBIST_CONTROL``
  (reset value 0xF0) now.
- The timing views are those of ``views/im2c_mbist``. Their port arcs
  differ from release 1.0's by a few picoseconds, and the timing-view check
  passed on them (run 12).
- The block draws 87.8 mW on the reference workload against 81.4 mW
  (run 13), mostly the clock of the 620 new flops, although the engines
  are idle in that run. The static IR drop is 0.105 % (1.26 mV) against
  0.10 %.
- The clock arrival at the registers moved: ``clk_dsp``'s mean at the slow
  corner is 1.502 ns against 1.483 ns (sign-off's figure), and 65 register
  clock pins lie up to 14 ps outside release 1.0's range (run 12). Balance
  the block's clock pin for release 1.1 with the figures of run 13's
  sign-off report.
- The scan chains 0 to 6 are longer (Test), chain 7 is unchanged.
- The GDS, the netlist and the SPEF are the ECO's (``make eco-back`` into
  ``build/eco/mbist/flow/``).

Changes from release 1.1 to release 1.2
---------------------------------------

Release 1.2 is release 1.1's layout with a second functional ECO: the
banks' two-cycle march with the read of the other page's word, and one
clock gate per memory test engine. For the chip:

- The outline, the pins, their order and shapes, and the abstract are
  unchanged. ``views/im2c_mbist2/im2c.lef`` equals ``views/im2c.lef`` byte
  for byte, and the macro keeps its name, ``im2c``. No cell of release 1.1
  moved or changed size.
- The register map, the ring protocol and the test sequence are those of
  release 1.1, and a test still takes 5128 cycles. ``MBIST_STATUS`` and
  ``MBIST_FAIL_ADDRESS`` report release 1.2's first failures, which differ
  from release 1.1's for some faults on the banks (specification, Memory
  test, Results).
- Power on the reference workload with the test idle is 82.999 mW against
  87.780 mW in release 1.1 and 81.439 mW in release 1.0 (run 17). The
  engines' flops and the clock leaves under their gates no longer switch.
  What stays above release 1.0 is mostly the register block's memory test
  flops (0.59 mW), the ECO's clock buffers that still run (0.42 mW), the
  gates and their feeds (0.14 mW), the released tree's extra load
  (0.18 mW) and the rerouted nets (0.16 mW) (``make power-breakdown``).
- The clock balance point: the mean register arrival of ``clk_dsp`` moved
  by +6.2 ps at the slow corner and +3.0 ps at the fast corner against
  release 1.1 (``make check-eco2``), within the 10 ps that the chip's tree
  allows for. The latest gated engine flop arrives 21 ps (slow) and 14 ps
  (fast) after release 1.1's latest register.
- The timing views are those of ``views/im2c_mbist2``. 129 of their 710
  port arc tables at the slow corner and 15 at the fast one differ from
  release 1.1's by more than 10 ps, the largest by 32.5 ps (``rx_i[14]``
  hold at the slow corner), because the released registers below the
  leaves that release 1.1's engine flops left arrive earlier. Time the
  block with release 1.2's views, and do not reuse release 1.1's margins
  on the receive and scan ports. The timing-view check passed on them
  (1020 arcs within 2.87 ps of the block).
- Worst setup slack at the slow corner is +0.340 ns (a bank engine's
  path), hold at the fast corner +0.082 ns. The static IR drop is 0.103 %.
- Six flops were added to the scan chains, none at a chain end (Test).
- The GDS, the netlist and the SPEF are the second ECO's (``make eco2-back``
  into ``build/eco/mbist2/flow/``).

Derivative im2c_n16
-------------------

``im2c_n16`` is the canceller at 16 terms, with the lag-3 terms that
release 1.x drops (specification, Derivative im2c_n16). It has had its
first full pass and sign-off run (run 22) but is not a release, and its
outline is not yet locked. For planning the chip:

- The macro, its GDS cell, its Liberty cell, its netlist module and its
  SPEF are all named ``im2c_n16``, so its views cannot be mixed with those
  of ``im2c``. A chip netlist instantiates ``im2c_n16``.
- The ports, their names, widths, edges and order, the register map, the
  ring protocol and the memory test are those of release 1.2.
- The bias weight moves from ``KERNEL_I[11]`` and ``KERNEL_Q[11]`` to
  ``KERNEL_I[15]`` and ``KERNEL_Q[15]``, and k = 11 to 14 hold the lag-3
  weights. Software that writes a fixed kernel for release 1.x must move
  the bias weight before it writes the derivative.
- The die is 2364.00 x 1489.32 um (3,520,752 um2), 9.3 % larger than
  ``im2c``'s, with the pins in ``im2c``'s order on each edge and the memories
  in the same corners. The outline is fixed at the derivative's RTL freeze
  and can still change before it is locked.
- The latencies are unchanged: 18 cycles from a TX tap to the replica and 2
  from RX in to the cancelled output. A window step takes 477 cycles of the
  640 that 16 terms allow, and ``STEP_INTERVAL`` resets to 80, its minimum.
- The views are built by ``make n16-back`` into ``build/n16/flow/`` and
  ``build/n16/flow/views/``. None is committed until the derivative is
  released.

Power on the reference workload
-------------------------------

The block draws 81.4 mW at the typical corner on the reference workload.
Run 07 gave that figure, and the power run on the layout of run 08 named
under Power gave 81.44 mW. The workload is the testbench run
``test=workload`` listed in ``design.json``, 100 window steps at the
fastest cadence (Verification, Runs). The sign-off configuration sets only
the feeds under ``[power]``, so the command takes its defaults for the
rest: the first mode (``func``), the typical corner and the bench run named
``workload``. It runs the workload on the final netlist with ``clk_dsp`` at
7.518 ns and ``clk_ring`` at 25 ns, takes the activity of the whole run
(0.55 ms, every pin annotated) and uses the extracted parasitics. The
activity comes from a simulation without cell delays, so glitch power is
left out.

.. list-table:: Power by part (mW)
   :header-rows: 1

   * - Part
     - Power
   * - Internal
     - 59.25
   * - Switching
     - 22.17
   * - Leakage
     - 0.02
   * - Total
     - 81.44
   * - of which clock network
     - 17.38
   * - of which registers
     - 46.94
   * - of which combinational logic
     - 16.33
   * - of which memories
     - 0.79
