Run 15: release 1.2's memory test cases on release 1.1's engine
================================================================

The bench, memory models and ``mbist`` case of release 1.2
(``eco/mbist2/2-bench.patch`` of commit ``3f97fc5``) were built with release 1.1's patched RTL
(``build/eco/mbist/src/rtl``, both patches of ``eco/mbist`` and none of
``eco/mbist2``) and run once as ``test=mbist``, with the sign-off command's
Verilator options. The run was given ``+max_errors=100000`` and
``+verilator+error+limit+100000`` so that it played the whole case instead
of stopping at the tenth failed check. It took 10.0 s and ended as below.

.. code-block:: text

   samples: 18256 accepted, 18256 compared of 18256 expected, 0 passed beside a reset
   frames: 115 sent, 115 left of 115 expected, 690 bytes compared
   FIGURE mbist_cycles 5128
   BENCH FAIL
   %Error: im2c_tb.sv:1380: Assertion failed in im2c_tb.finish_run: 62 checks failed in run mbist

The cancelled output matched the reference model in every sample, and the
fault-free test of phase a read 5128 cycles, as the history memory sets the
time in both releases. Everything that failed is in the memory test.

Cause
-----

In release 1.1's bank march, port A reads address a + 1 in the edge in which
port B writes a, and a + 1 is written in the next edge. A victim that the
march visits just after its aggressor is rewritten before it is read again,
and a victim visited just before its aggressor already holds the value that
the element writes. A coupling fault between consecutive words therefore
escapes wherever it forces the victim to the value that the exciting element
writes, which is the case for a rise that sets the victim and a fall that
clears it, in both directions. A rise that clears the victim or a fall that
sets it leaves a wrong value behind the march, and the next element reads
it. The two ports never work in one column in the same edge, so a column
fault cannot show.

A march model of both releases over every consecutive pair of one bank
(510 pairs of each kind, solid background) agrees with the run. Release 1.1
misses all 510 pairs of a rise that sets and of a fall that clears. It finds
all 510 pairs of a rise that clears and of a fall that sets, at the address
and background of release 1.2, in the same element for 254 pairs and one
element later for the 256 pairs whose victim release 1.2's read of the other
word of the column finds early.

Results
-------

Each faulty test of phases f and g selected all four memories. The history
and window memories passed in every test on both engines.

.. list-table::
   :header-rows: 1

   * - Fault, aggressor on victim (bit)
     - Memory
     - Release 1.2 (predicted and found)
     - Release 1.1 (this run)
   * - rise sets, 20 on 21 (4)
     - ``u_bank0``
     - 21, background 0, element 1
     - missed
   * - rise sets, 151 on 150 (30)
     - ``u_bank1``
     - 150, 0, 3
     - missed
   * - rise clears, 61 on 60 (0)
     - ``u_bank0``
     - 60, 0, 1
     - 60, 0, 2
   * - rise clears, 199 on 200 (17)
     - ``u_bank1``
     - 200, 0, 3
     - 200, 0, 4
   * - fall sets, 170 on 171 (9)
     - ``u_bank0``
     - 171, 0, 4
     - 171, 0, 5
   * - fall sets, 96 on 95 (31)
     - ``u_bank1``
     - 95, 0, 2
     - 95, 0, 3
   * - fall clears, 231 on 230 (13)
     - ``u_bank0``
     - 230, 0, 4
     - missed
   * - fall clears, 8 on 9 (1)
     - ``u_bank1``
     - 9, 0, 2
     - missed
   * - rise sets, alternating background only, 45 on 44 (3)
     - ``u_bank0``
     - 44, 1, 3
     - missed
   * - rise sets, alternating background only, 140 on 141 (21)
     - ``u_bank1``
     - 141, 1, 1
     - missed
   * - rise clears, alternating background only, 110 on 111 (25)
     - ``u_bank0``
     - 111, 1, 4
     - 111, 1, 4
   * - rise clears, alternating background only, 129 on 128 (7)
     - ``u_bank1``
     - 128, 1, 2
     - 128, 1, 2
   * - fall sets, alternating background only, 250 on 249 (11)
     - ``u_bank0``
     - 249, 1, 3
     - 249, 1, 3
   * - fall sets, alternating background only, 126 on 127 (29)
     - ``u_bank1``
     - 127, 1, 5
     - 127, 1, 5
   * - fall clears, alternating background only, 127 on 128 (15)
     - ``u_bank0``
     - 128, 1, 2
     - missed
   * - fall clears, alternating background only, 66 on 65 (19)
     - ``u_bank1``
     - 65, 1, 4
     - missed
   * - column 37 (6), port B write disturbing the port A read
     - ``u_bank0``
     - 165, 0, 1
     - missed
   * - column 72, word 200 (23), with a start refused in mid-test
     - ``u_bank1``
     - 200, 0, 1
     - missed

Release 1.1 missed 8 of the 16 coupling cases and both column cases. It
found the other eight, four of them one element later than release 1.2.
Some lines of the log:

.. code-block:: text

   cycle 36752: phase f: coupling fault in u_bank0, word 20 on 21, bit 4
   ring frame 56: MBIST_STATUS 00000002, busy 0, done 1, refused 0
   ERROR: ring frame 56: the faults of this phase read STATUS 00000002, expected 00000112
   cycle 47442: phase f: rise_clears fault in u_bank0, word 61 on 60, bit 0
   ring frame 62: MBIST_STATUS 00000212, busy 0, done 1, refused 0, u_bank0 failed (background 0, element 2)
   ERROR: ring frame 62: the faults of this phase read STATUS 00000212, expected 00000112
   cycle 122001: phase g: column fault in u_bank0
   ring frame 104: MBIST_STATUS 00000002, busy 0, done 1, refused 0
   ERROR: ring frame 104: the faults of this phase read STATUS 00000002, expected 00000112

The other failed checks follow from the same march. The memory models
counted 3076 edges of ``BIST_EN`` for each of the 47 whole bank sessions,
against the 5122 of release 1.2 (C + 2 with C = 3074 and 5120). The stuck-at-0
fault at word 90 of ``u_bank0`` (phase e) showed in element 2, where release
1.2's read of word 218 finds it in element 1. The remaining 37 failures are
the departing bytes of those results against the expected frames. The
sessions aborted by the DSP reset held ``BIST_EN`` for 624 edges in both
releases, and the refused start of phase g set ``REFUSED`` on both.

Not checked
-----------

The run used the RTL of release 1.1, not a netlist, and only
``test=mbist``. The eleven other runs of release 1.2's bench were not run on
release 1.1's RTL. The model comparison of both marches covers consecutive
pairs on one bit in the solid background, with the aggressor bit at 0 when
the test starts.
