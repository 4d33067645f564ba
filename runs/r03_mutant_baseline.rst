Function runs F1 and F2: mutant baseline
========================================

Run F1 (RTL commit 2f0688b) passed design and all twelve bench runs on the
RTL, but the mutant check stopped before drawing a mutant, because the
unmutated design as Yosys reads it failed the workload run::

   ERROR cycle 14: fetch2_ready 0, expected 1
   ERROR cycle 15: resp2_valid 0, expected 1

A waveform comparison of the RTL and of the netlist that ``read_slang`` and
``proc`` make from it showed that queue 1 mapped home 3 to slice 0. The netlist
held::

   assign \u_queue1.serving_by_home [7:6] = 1'hx ? 2'h3 : _05870_;

The slice candidate was written ``2'(home + step)`` with integer loop
variables. The cast keeps the sign, so candidate 3 became the signed value -1,
an index out of range, which reads as unknown. Verilator evaluated the RTL as
intended, so the bench on RTL could not see it. The candidates are now
unsigned two-bit sums of part-selects, in the ingress queue and in the fill
unit's round robin (commit bdca97c).

Run F2 (commit bdca97c, ``signoff run --only lock,design,bench,mutants``)
passed all four checks::

   PASS  mutants      2 of 2 items passed, 157 s

Five mutants survived and are listed below. Each gets a better test, except
where no test can reach it.

==============================================  ==========================================================
Survivor                                        Reason
==============================================  ==========================================================
fill_unit.sv:38, ``reset`` stuck at 0           a beat in the last reset cycle; every miss register is
                                                closed then, so it matches nothing (no test reaches it)
cache_slice.sv:383, way compare of valid set    no test fills a way whose partner holds an invalid tag
cache_slice.sv:382, way compare of tag write    no test allocates into a set with other valid lines
cache_slice.sv:288, ``reset`` stuck at 0 (out)  no reset meets a request in the SRAM stage
cache_slice.sv:338, ``victim_busy`` stuck at 0  no test meets a victim way that an open fill is writing
==============================================  ==========================================================
