=======================
First clean bench runs
=======================

1. Runs
=======

The twelve runs of the top-level testbench were run on the RTL of commit
``f612152`` (``QUEUE_DEPTH=4``) in three ways: by the sign-off bench check
(``signoff run signoff/ddrc.toml --only lock,design,bench``, which builds the
bench in Verilator), in the simulator from registers at zero, and in the
simulator from unknown registers. The first mutation run of the sign-off
command used the bench of commit ``4bfba84`` on the same RTL.

2. Results
==========

The following table gives the result of each way of running the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Result
     - Figures
   * - sign-off ``bench`` (Verilator)
     - 16 of 16 items pass
     - ``bench_line_cycles`` 8.0, all runs 5.2 s together
   * - simulator, registers from zero
     - 12 of 12 pass
     - 25 s for all runs, each compiled alone
   * - simulator, registers unknown
     - 12 of 12 pass
     - 26 s for all runs
   * - sign-off ``mutants`` (bench ``4bfba84``)
     - fail
     - 20 of 30 caught over all modules (at least 26 needed), 17 of 20 in
       control logic (at least 14 needed), 21 minutes with ``-j 4``

The workload run measured 8.000 ctl_clk cycles per 64-byte line over 512 lines
of row-hit reads from all four ports with refresh running, both at the DFI
pins and at the R channels, against a limit of 8.0. It leaves no margin.

3. Faults found on the way
==========================

The first runs of the bench in Verilator failed in every run, while the same
stimulus passed in the other simulator. Two bench constructs were read
differently there: a test of the current transaction handle against null, and
a conditional read of a missing key of the device memory, which added the key
with a zero value. The bench now keeps busy flags and reads the memory with if
and else.

With the new random streams, the random runs with seeds 1 and 2 failed on reads
accepted between two beats of a FIXED write burst to one chunk. Each FIXED
beat is a line request of its own, so such a read may see any earlier beat of
the burst. The reference model was corrected to allow those values before the
write response, and still requires the last beat after it.

From unknown registers every run stopped at "device not ready", because the
device model armed itself only on dfi_clk edges, which do not occur while the
dividers are held. The model now also arms on ck_root edges. The finding11 run
then showed an RTL fault: the slot register of the line being returned in
``axi_port`` had no reset and was not loaded for an illegal read, so every
waiting line compared against an unknown slot and the port stopped returning.
The register now resets and loads only when a line is picked.

4. Open
=======

Ten mutants survived the first mutation run. Four of them change buffered data
by one bit, which the SEC-DED decoder corrects, and are hidden because the
bench never reads the ECC error counters. The others lie in the ZQ request
path, in reset values of timers and response counters, and in the narrow-read
offset logic. Better checks are being added to the bench.

Not run here: gate-level simulation, coverage, and the bench on the netlists.
