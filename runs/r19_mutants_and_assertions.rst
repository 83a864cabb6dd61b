Run 19: do the sign-off's mutant runs see the RTL assertions?
==============================================================

Release 1.2's mutant draw left one survivor in the memory test: the
clock-gate enable of bank 1's engine stuck at 1 (mutant 6, "'bist_start |
bist_busy' stuck at 1, in the logic of u_bank1.bist_gate_enable"). The bank
wrapper holds the assertion ``gate_closed_when_idle``, which fails as soon
as the gate is open while the engine is idle, so a run that evaluated it
would have caught the mutant in its first idle cycles.

The files of release 1.2's sign-off run (run 18, ``build/signoff/im2c_mbist2/mutants``)
were read to see why it did not:

- The mutants are drawn in ``mutated.v``, which the command writes from
  its own read of the RTL (``read_json mutated.json; ... write_verilog``).
  That netlist defines ``im2c`` flat, with the memories as leaf instances,
  and holds no assertion (``grep -c assert mutated.v`` gives 0).
- The mutant bench (``mutants/bench0/build.log.cmd``) compiles the RTL
  files, the unmutated top renamed ``signoff_unmutated``, and
  ``mutated.v``. The testbench's ``dut`` is the flat ``im2c`` of
  ``mutated.v``, so the wrapper modules that hold the assertions are
  compiled but never instantiated under ``dut``.
- Mutant 6's run (``mutants/runs/6.log``) ended with ``BENCH PASS`` on
  dcshift and the other runs.

So the mutant runs do not evaluate the RTL assertions, as the command's
own description of a mutant says ("in the RTL as Yosys reads it, without
delays or assertions"). Only the bench and coverage runs on the RTL see
them. A mutant that only an assertion would catch, such as a gate enable
stuck open that no output shows, survives however strict the assertion.
The design is not changed for it, and the survivor stays listed.

The derivative has the same engines and wrappers, so the same holds for
its draw.
