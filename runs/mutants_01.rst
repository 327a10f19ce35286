.. ============================================================================
.. mutants_01.rst : checkers for the surviving mutants
.. ============================================================================

=====================================
Checkers for the Surviving Mutants
=====================================

The whole sign-off runs ``bp_signoff_02`` and ``dls_signoff_03`` left five
mutants alive. The mutants check builds one netlist of the level from the
RTL without its assertions (``mutants/mutated.v``), with every mutant behind
a switch that ``+signoff_mutant=N`` selects, and names each by the line of
the process or instance that it changes (``mutants/mutants.csv``). The
survivors were::

  downlink_synth 15   rtl/top/time_base_fanout.sv:57: u_time_base.filled[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)
  downlink_synth 106  rtl/lane/stream_lane.sv:470: u_part4.g_lane[0].u_lane.sum_valid stuck at 1
  downlink_synth 108  rtl/lane/stream_lane.sv:106: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_part0.g_lane[3].u_lane.mem_valid
  beam_pair 6         rtl/mem/sram_256x64.sv:14: u_scheduler.second_wr stuck at 1 at pin we_in of u_descriptor_second.u_macro
  beam_pair 103       rtl/lane/stream_lane.sv:403: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_lane[3].u_lane.part_valid

Mutants 103 and 108 set ``part_valid`` or ``mem_valid`` to 1 in reset, and
106 holds ``sum_valid`` at 1. Each lets slots with a clear live bit enter
the lane pipeline in the first cycles after a reset, before their first
regular visit, and write a clean context. Mutant 6 makes every arming read
of the second-half descriptor macro also a write. Mutant 15 ends the
time-base fill one cycle after the core reset instead of four.

Rules and checkers
------------------

Two checkers were added in ``tb/`` and bound to the project's memory models,
as the verification document (section 3.3) describes. For mutants 103, 106
and 108 the rule is that a lane writes a context word only as the write-back
of its own read of that word in the same frame (specification 4.2), which
``context_write_check.write_after_read`` judges at every context macro. For
mutant 6 the rule is that a descriptor entry is written only when a second
half is stored in it and is read once, by the arming read that frees it
(interface 1.2, specification 4.9), which
``descriptor_entry_check.store_on_free`` and ``read_on_stored`` judge. No
rule was found for mutant 15. The time-base pipeline has no reset and fills
during any core reset of the minimum length, and ``s_axis_tready`` waits for
the partitions besides, so a check would only restate the fill register.

The checker files were first added to the bench lists of ``design.json`` and
``designs/beam_pair.json``. ``signoff run signoff/beam_pair.toml --only
design,bench`` then failed::

  FAIL  design       13 of 14 items passed, 46 s
          fail bench/inside: 2 places where the bench reaches inside the design: tb/context_write_check.sv:55 bind fakeregfile_32x46, tb/descriptor_entry_check.sv:38 bind fakeram_256x64

The lists were restored, so the checkers run only in the targets of
``tools/sim.mk``, which compile every file of ``tb/``. With the lists as
committed, both levels gave ``PASS design`` and ``PASS bench`` (13 and 15
items).

Mutants applied by hand
-----------------------

Each mutant was written into a copy of the RTL under
``build/mut_tests/hand/`` and the eleven runs of ``make bench`` were made
there with Verilator. Mutants 106 and 108 were applied to their one lane
through a parameter of the copy, and 103 to lane 3 of every partition, as
the partition's mutants check applies it. The copy with the unchanged RTL
passed every run. The runs that failed, and the first error of each mutant
in ``workload``, are listed below.

==============  ==================  =======================================================================
Mutant          Runs failed         First error
==============  ==================  =======================================================================
top 15          0 of 11             none
top 106         11 of 11            ``u_part4.g_lane[0].u_context0.u_macro...write_after_read``: context
                                    word 16 written in cycle 26 with no read of it since the last reset
top 108         11 of 11            ``u_part0.g_lane[3].u_context0.u_macro...write_after_read``: context
                                    word 21 written in cycle 31
partition 103   11 of 11            ``u_part0.g_lane[3].u_context0.u_macro...write_after_read``: context
                                    word 17 written in cycle 27
partition 6     9 of 11             ``u_part0.u_descriptor_second.u_macro...store_on_free``: descriptor
                                    entry 70 written again before its arming read
==============  ==================  =======================================================================

``reset_apb`` and ``reset_pulse`` arm no descriptor and pass under mutant 6.
The four-state run (``make xcheck``) also failed under mutants 6 and 108 in
the same checkers. With more than one error allowed, the RTL's own assertion
``lanes_in_step`` of ``beam_pair`` failed under 103, 106 and 108 as well,
but the mutants check drops the RTL's assertions.

On the design, ``make bench``, ``make xcheck`` and ``make random-start``
passed with the checkers, and so did ``workload``, ``reset_core`` and
``reset_both`` from three random starts of every variable
(``+verilator+rand+reset+2``, seeds 1 to 3). On the shared machine the
eleven runs took 10.4 and 11.4 s of CPU in all without the checkers and 10.8
to 14.0 s in five repeats with them, so any cost of the checkers lies within
the spread of the repeats.

Mutants check
-------------

``signoff run signoff/NAME.toml --only mutants -j 4`` was run on both levels
with the committed bench lists, in 303 s for the partition and 1,103 s for
the top. Both passed, and every mutant had the verdict of the whole runs.
The figures before and after are listed below.

==================  =================================  =================================
Level               Before                             After (``mutants_01``)
==================  =================================  =================================
``beam_pair``       29 of 30 all, 19 of 20 control     29 of 30 all, 19 of 20 control
``downlink_synth``  29 of 30 all, 18 of 20 control     29 of 30 all, 18 of 20 control
==================  =================================  =================================

The sign-off bench is unchanged, so the same five mutants survive there.
They stay listed in the verification document (section 3.2) with the
reason that only the top's ports count in that check. The bars of 85 % and
70 % are met at both levels.

Not checked: the checkers on the synthesized and final netlists, because
the sign-off's gate-level runs use only its own bench lists.
