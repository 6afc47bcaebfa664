.. ===========================================================================
.. r06_route_memory.rst : detailed-route memory of the r05 database
.. ===========================================================================

=========================================
r06 Detailed-route memory on r05
=========================================

1. Run
======

Three attempts at detailed routing of the r05 global-route database (RTL
commit e5d7f83), each through the flow's own detailed-route step with
three iterations. The r05 attempt had reached half of its first iteration
with 41.8 GB in use. These attempts measured whether the memory follows the
thread count or the design, and what holds it.

2. Attempts
===========

The attempts are given in the following table.

=== ================================== ======= ============= =======================================
No. Allocator and limit                Threads Pin access    End
=== ================================== ======= ============= =======================================
1   glibc, four malloc arenas          12      2 to 3 times  stopped in pin access, 22% system time
                                               slower
2   jemalloc, background purge         13      13 min        killed by the kernel at 70% of the
                                                             first iteration, 43.5 GB, 1 h 07 min
3   jemalloc, 40 GB swap beside RAM    13      8 min         ended with the machine at 10% of the
                                                             first iteration, 2 min 47 s in
=== ================================== ======= ============= =======================================

With four arenas the workers contended for the allocator's locks. With
jemalloc the memory after track assignment was 3.19 GB (5.6 GB under
glibc), and the progress lines of attempt 2 gave the following memory
during the first iteration.

========== ==============
Progress   Memory (GB)
========== ==============
10%        21.6
20%        32.5
30%        13.3
40%        32.0
50%        4.6
60%        28.4
70%        42.0
========== ==============

3. Diagnosis
============

The memory rises within a stretch of the die and falls at its end, and
did so with thirteen threads as with fourteen. The router's optimization
step takes its workers in batches of 1,024 (a constant in its source, not
a setting), each worker a region of 7 by 7 routing cells of 0.57 um, and
holds every worker of a batch until the batch ends. A batch covers about a
quarter of this die, so the peak follows the density of the stretch that a
batch covers, not the thread count. With glibc the freed memory stays with
the process, so the peak also carries the earlier batches' remains.

4. Fix
======

The route step runs under jemalloc, which hands the memory of each batch
back (Makefile, route rule, where the library is installed), and the
machine has 40 GB of swap beside its 47 GB, so that a dense batch can pass
its peak. The thread count stays at thirteen or fewer, since it does not
bound the memory.

5. Not checked
==============

No attempt finished the first iteration, so the marker count and the run
time of detailed routing on this database are unknown. Whether the swap is
touched at all, and how much it slows a dense batch, is measured by the
next full pass.
