Run 06: equivalence of the placed netlist with the RTL
======================================================

CI's equivalence step proves the last netlist of its flow, the placed one
with scan, against the RTL. It had passed in 66 s on the RTL of commit
``d9434a8``. On the frozen RTL (commit ``a4cee6a``) the same job gave no
answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 2545 s; no-proof no relation between the registers was
   found

Two causes were found in the reference's findings and the checker's
diagnosis. Five reads of the regressor and of the u vector could pass the
end of their 12 entries (an index is four bits wide), where simulation
gives x and the netlist any value, so under ``golden_x: free`` the checker
could not prove the registers they feed (``golden-x a difference at
u_rls.u_gain.gain_clone0 rests on an open bit of the golden``). And the
reset synchronizer's preset flops, which synthesis builds from clear flops
holding the complement, had no partner by name, so registers could not be
paired one to one and the checker searched for a relation between free
registers instead, with over 10,000 registers, many of them copies.

The RTL change of commit ``02169e7`` reads zero past the last term and
builds the synchronizer from clear flops with an inverted output. No legal
index passes the last term, and the bench gives the same figures. The job
now pairs registers one to one.

.. list-table::
   :header-rows: 1

   * - RTL
     - Job
     - Verdict
     - Time
   * - ``a4cee6a``
     - free registers, mode replace
     - INCONCLUSIVE
     - 2,545 s
   * - ``a4cee6a``
     - paired registers
     - INCONCLUSIVE, preset flops unpaired
     - 30 s
   * - ``02169e7``
     - paired registers, mode strict
     - EQUIVALENT
     - 94 s with synthesis and placement
