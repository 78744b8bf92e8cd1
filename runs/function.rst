Function checks
===============

The bench's six runs pass on the RTL in the sign-off tool (lock, design, bench) in 34 to 41 s:

::

    PASS  bench        10 of 10 items passed, 34 s
    figures: bench_cycles=2.0895e+05 bench_flow_sets_per_cycle=3.8398
             bench_sets_per_cycle_8pose=3.4067 bench_sets_per_cycle=3.7269

The workload (six 32-pose edges, then six 8-pose edges, end to end with drains) gives 3.73 sets
a cycle at a queue depth of 8, against the goal of 3.4.

The first random-start run stopped at time 0 on the crossbar's credit assertion, whose
``disable iff`` used the synchronized reset while it still held a random value. Assertions now
wait for the first reset, and the run passes.

The first mutant run caught 25 of 30 mutants over all modules (83%, bar 85%) and 15 of 20 in
control logic (75%, bar 70%), in 574 s:

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors are a Booth constant bit in the pose interpolator, bit 18 of the second body's z
translation, the edge queue's write enable stuck at 1, an inverted credit return on the NE-to-NE
crossbar lane, and one bank's empty-queue bypass. The bench then gave body 1 a negative z
translation, added an edge whose pose fractions sit next to a carry step, and drove two sources
into one bank of the NE partition with its own lane among them. The second run, at queue depth
4, catches 28 of 30 (93%) and 16 of 20 in control logic (80%):

::

    93.333 % (at least 85), 28 of 30 caught
    80 % (at least 70), 16 of 20 caught

The two survivors over all modules are the edge queue's write enable stuck at 1, which writes
only the slot just read, and a bypass stuck off, which only adds a cycle of latency. Neither can
be seen at the ports. The depth change moved the workload figure from 3.73 to 3.72.
