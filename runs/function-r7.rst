=====================================================
function-r7: subframes with no gap between them
=====================================================

A one-line fault in the measurement, the clearing condition of the
sample hold in ``rtl/meas.sv`` inverted (``else if (code_done)`` made
``else if (!(code_done))``), passed every bench run. The hold keeps
``fe_sample_tready`` low from the cycle after a subframe's last beat
until the row's codes have been computed (interface specification,
section 9.4). With the fault the hold drops again one cycle after it is
set, so the next subframe's first beat is taken while the codes of the
previous row are still read from the sums. That beat clears the sums
and sets the row's subframe number to its own, and the previous row
then leaves with wrong codes under the wrong subframe.

No bench case showed it, because every case that measures a subframe
waits for its row (72 fe cycles and 60 core cycles) before it offers
the next subframe's beats, so no beat was ever waiting at ``fe_sample``
while codes were computed.

The new case ``subframes_back_to_back`` sends three ticks and then the
beats of their three subframes in one go, so each subframe's first beat
is offered in the cycle after the previous subframe's last beat has
been taken, and reads the three rows back. It does so three times: twice
with ``fe_sample_tvalid`` high whenever a beat is queued, and once with
it high in 60% of cycles, so the first beat also arrives at other
cycles of the code computation. Every subframe has at least 8 beats, so
each row has crossed before the next one is coded and no row is
discarded in the fe domain. The expected beats come from the model, as
for the other generated cases (``python3 tests/cases/generate.py``,
which writes the other cases unchanged). The case joins the
subframe_wrap run, so the run count stays at twelve. No RTL or locked
file changed.

On a copy of the RTL with the fault made by hand, the case fails, and
the other case of the run still passes::

   subframe_wrap          BENCH FAIL    0.2 s  ran 25640 core cycles (23.3 us)
       subframe_wrap: pass
       subframes_back_to_back: fail, stopped at 10 errors, first: report beat 3 of type 0: got 0000000000000000 last 0, expected 801f30800000b09e last 0

On the RTL as committed, ``tb/run_local.sh subframe_wrap`` passes both
cases, and sign-off's bench and mutant checks (``make bench``, ``make
mutants``, on the RTL of commit c3e8849, unchanged since run
function-r6) read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 12 s
   figures: bench_combine_cycles=1360 bench_combine_latency=10 bench_combine_total_cycles=1682
   PASS  mutants      2 of 2 items passed, 88 s
   all      pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control  pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Sign-off's draw does not hold this fault, so its figures are those of
run function-r6. The fault was run only by hand, as above. Coverage and
the flow were not run again for this record, and the sign-off records of
release 1.1 (run release-r3) ran the bench without this case.

The latency figure stays at 10 cycles against the limit of 8, as in run
function-r5.
