Integration notes
=================

Almandine-IM2C is delivered as one hard macro for the chip's top level. This
page gives what you need to place it, power it, clock it and time it. The
ports and registers are described in ``interface.rst``.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with the long side east-west. Its size is
fixed at RTL freeze and stated in the README's target table, which names the
run it comes from. Signals use Metal1 to Metal5. Only Metal5 crosses the
memories, and TopMetal2 is free for the chip over the whole block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - North, in the gap between the two upper memories
     - ``tx_i``, ``tx_q``, ``tx_valid``
     - Metal2
   * - West, 200 um around mid-height
     - ``rx_i``, ``rx_q``, ``rx_valid``
     - Metal3
   * - East, 200 um around mid-height
     - ``out_i``, ``out_q``, ``out_valid``
     - Metal3
   * - South, in the gap between the two lower memories
     - ``ring_*``, ``clk_dsp``, ``clk_ring``, ``rst_*``, ``scan_*``
     - Metal2

The receive pins face the abutting receive decimator and the output pins the
channel filter. The transmit tap is routed across the die from the transmit
front end and has the larger input budget (4.1 ns) for that reason.

Power
-----

The supply pins are vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, alternating VDD and VSS. Connect them from horizontal TopMetal2
straps of the chip grid. The block's static IR drop is judged with feeds at
every crossing of a TopMetal1 pin with a TopMetal2 strap at a pitch of
100 um, so the chip grid must provide straps at 100 um or closer, over the
whole block. The specification allows 3 % of the supply per rail in total.
The block's own share is its measured drop at these feeds (README, target
table), and the chip's grid down to the feeds must stay within the rest.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk_dsp``
     - 7.518 ns
     - one tree from the south pin. The memory clock pins are tapped ahead
       of the register leaves
   * - ``clk_ring``
     - 25 ns
     - asynchronous to ``clk_dsp``, a small tree by the ring node

Port budgets count from the mean clock arrival at the block's port
registers, so the chip times the block's ports against its own clock pin
arrival plus the block's insertion delay, which the Liberty views carry.
The two resets are asynchronous and active low. Each is synchronized inside
the block, so the chip needs no reset synchronizer of its own, and only the
assertion is asynchronous.

Scan
----

Every register is a scan flop. There are eight chains, ``scan_in[k]`` to
``scan_out[k]``: chains 0 to 6 on ``clk_dsp``, balanced within 5 %, and
chain 7 on ``clk_ring``. In shift mode both clocks run at 25 MHz and
``scan_en`` is 1. The clock gates open while ``scan_en`` is 1. The chain
lengths are printed by the scan check (``make check-scan``).

Views
-----

``make views`` builds the hand-off views from the final database: the GDS,
an abstract LEF, Liberty at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners, the final netlist, SPEF for each corner and the SDC of each
mode. Each Liberty view is written in a session of its own, from an SDC
without the driving-cell lines, so the fast view carries fast delays.
