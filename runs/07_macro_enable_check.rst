Macro enable check, commit e52d376
==================================

Why
---

Two control mutants of the memory test path survive sign-off's mutation check
(``mutants`` in the run of commit 88f2d0c and in the whole sign-off of commit
ba349a3):

.. code-block:: text

   98,control,survived,,"rtl/sram_256x32.sv:24: u_mbist_order.bist_ce[0] stuck at 1 in 'bist_sel ? bist_ce : ce', in the logic of u_order_table.u_way2.macro_ce"
   102,control,survived,,"rtl/volume_table.sv:32: u_reset_pipeline.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_volume_table.macro_ce"

Both only add macro reads that no output uses, so no test at the ports can
catch them. The proofs that sign-off runs on each survivor
(``mutants/proofs/proof98.log`` and ``proof102.log``) are empty: they ended at
their CPU limit.

First attempt: a monitor in the testbench
-----------------------------------------

A monitor bound into each macro model from the testbench caught both mutants
on the RTL (Verilator, runs ``mbist`` and ``reset``), and all twelve runs passed
on the unchanged RTL. ``signoff run --only lock,design,bench,mutants,coverage``
then failed at its design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 31 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/ilminster_rfe_tb.sv:234 bind fakeram7_128x64, ...

The testbench was put back as it was.

Second attempt: a check of its own
----------------------------------

The specification's Reset and Memory BIST sections now state the rule: no
macro acts at a rising edge that follows three edges in a row with ``rst_n``
sampled low, or one with ``mbist_start`` and ``mbist_done`` sampled high.
``make enable-check`` runs every testbench run of the design description on
the RTL in the simulator, with the monitor of ``tests/enable/`` bound into
every macro model, and ``make enable-selftest`` runs each mutant as a patch on
a copy of the RTL. Output of both at commit e52d376:

.. code-block:: text

   enable: workload: simulator exit status 0, bench verdict PASS, 0 enable reports
   ...
   enable: random: simulator exit status 0, bench verdict PASS, 0 enable reports
   enable: 12 runs, 0 failed
   enable: enable-check PASS
   enable: selftest_volume_enable_no_reset: simulator exit status 1, bench verdict FAIL, 51 enable reports
   enable: selftest_way2_bist_enable_stuck: simulator exit status 1, bench verdict FAIL, 51 enable reports
   enable: enable-selftest PASS, every broken copy failed

The first reports of the broken copies:

.. code-block:: text

   ERROR cycle 2854: ilminster_rfe_tb.dut.u_order_table.u_way2.u_macro.u_enable_monitor: macro enable is 1 while mbist_start and mbist_done are high
   ERROR cycle 4: ilminster_rfe_tb.dut.u_volume_table.u_volume.u_macro.u_enable_monitor: macro enable is 1 while rst_n has been low for 4 edges

Result
------

The RTL meets the macro enable rule in all twelve runs, and the check catches
both surviving mutants. The sign-off command's mutation figure is unchanged
(control 18 of 20), since its mutants run the testbench alone. The RTL, the
netlist and the layout did not change.
