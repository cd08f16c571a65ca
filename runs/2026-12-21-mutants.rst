Mutants
=======

The first sign-off mutant run on the top (``signoff run signoff/csc_top.toml --only mutants,coverage``)
caught 22 of 30 mutants in the draw over all modules, against the 26 needed, and 18 of 20 in control logic.
Coverage passed. Each survivor got a better test, and the second run caught 28 of 30 and 20 of 20
(``mutants_percent`` 93.3, ``control_mutants_percent`` 100).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test that now catches it
   * - 9
     - bit 0 of a negated phase distance stuck at 1
     - ``boundary``: zero penalties, phase steps on the decision edges
   * - 10
     - the lag window restarts at every pilot
     - ``lag``: a threshold that only a whole window passes
   * - 11
     - every write also writes LAG
     - every configuration word read back after every write
   * - 17
     - the core reset released one cycle early
     - ``core_reset``: in_sync driven across the release
   * - 22
     - bit 2 of log entry 8 stuck at 0
     - a second BIST fault in slice 1
   * - 29
     - bit 5 of one phase distance inverted
     - ``boundary``
   * - 92
     - survivor word byte select stuck
     - ``boundary``
   * - 102
     - in_sync not ignored once synced
     - ``lag``: a net lag when in_sync repeats

One survivor stays listed, because no test can see it at the specified clocks:

* 18, the armed synchronizer's first stage stuck at 1. At 1 ns and 2.5 ns the synchronized armed bit never
  arrives later than the core-reset flag, so the first normal access after a core reset does not move.
  This rests on reasoning and on one probe run with the armed input tied to 1 at the bench's clock phase.

Mutant 20 at the top (a delay-buffer collar's BIST write enable stuck at 1), and the same change in the
slice's own draw (102 there, ``u_bist.collar_we_low`` stuck at 1), were first listed here as undetectable,
because the extra writes fall on read cycles and write the value that the read expects, and the SRAM
models could inject stuck read bits only. The models now also inject decoder, transition and coupling
faults. A March C- reference in Python tried 19,398
single faults on a 128x64 macro, every alias pair, lost address and transition fault and a random draw of
couplings, and none of them changes any result when the collar also writes on read cycles, so the argument
holds for single faults. It fails for linked couplings, where the extra write's transition sets off the
second coupling: the bench run ``test=bist_coupling`` holds two linked pairs, one of them in slice 6, lane
7, and catches both mutants (14 fail-log entries against 12 at the top, 16 against 12 in the slice).
With that run list the whole sign-off runs top-signoff-7 and slice-signoff-7 caught 29 of 30 and 20 of 20
at the top (18 left) and 30 of 30 and 20 of 20 in the slice.
