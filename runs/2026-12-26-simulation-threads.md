# Verilator threads for the long whole-card cases

The overflow cases at N = 30 and 31 at the guaranteed count ran for more than 4 h 34 min
in the release run on c31b046 without ending, longer than the routing of a seed. This
run asked whether a model built with two Verilator threads would shorten them.

`scripts/run_tests.py --set long --jobs 1 spill_count_n30` ran twice on the RTL of
7f9268d at 09:07 UTC, side by side and beside six place-and-route runs, once with the
default build and once with `--build-options="--threads 2"`, each in a work folder of its
own:

    PASS spill_count_n30 (192 s, 1263 evictions, 2031 spill fragments)
    PASS spill_count_n30 (217 s, 1263 evictions, 2031 spill fragments)

The threaded model took 13% longer, so the overflow cases keep the default build. The
same case took 93 s in the run record of the order and row count on the whole card, on
an earlier RTL and under a load that record does not give, so the time of these cases
depends strongly on what else runs beside them. No other thread count was tried.
