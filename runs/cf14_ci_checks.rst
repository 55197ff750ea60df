===================================================
cf14: the sign-off checks of CI on the final bench
===================================================

The landing before this run did not end its CI within 10,800 s. Its mutant
check ran the four long runs of the extra bench, about 630 ms of simulated
time, once without a mutant, once again, and for every mutant that no shorter
run caught. With the long runs moved to ``make scenarios``, run cf14 made the
checks that CI makes with the sign-off command, on a clone of c5407a4 (the RTL
of a627b52 and the testbench with the power-up of review row D40)::

  signoff run signoff/vcat_chip.toml --only lock,design,bench,coverage,mutants -j 11

It ran from 13:00 to 15:01 on 15 cores beside other runs (the DRC, power and
activity checks of so14b, the long runs of lr01 and the mode reports of
mr05), so its times are longer than CI's on an idle machine::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        11 of 11 items passed, 1387 s
          note: the runs took 2818 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 1543 s
  PASS  mutants      2 of 2 items passed, 7294 s
  SIGNOFF PARTIAL vcat_chip (not signed off): 5 passed

The survivors are the six of so12's draw, which the review table reads one
by one, and the two mutants proved equivalent are the same too.

==============================  ==================  ==================
Figure                          so12 (release 1.1)  cf14
==============================  ==================  ==================
lines covered                   97.43%              97.78%
branches covered                95.97%              96.78%
mutants over all modules        27 of 30            27 of 30
mutants in control logic        17 of 20            17 of 20
payload fill of the workload    100.00%             100.00%
==============================  ==================  ==================

Unchecked
=========

- The flow, equivalence, early and floorplan steps of CI were not run on this
  tree; they ran on the build of so14 (same RTL, constraints and flow), where
  they passed.
- How long CI takes on its own machine is not known until it runs.
