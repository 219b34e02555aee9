M1: first mutant run of the top
===============================

The first run of the sign-off command's mutants check on ``tiller_trk``
took 17 minutes on nine cores and caught too few:

::

   fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)
   fail control: 30 % (at least 70), 6 of 20 caught (1 others proved equivalent)

Most survivors sit in one channel of one partition, for example a stuck
bit of ``lfsr1_init`` in ``u_part_sw.g_chan[0]``, an inverted code sign in
one correlator of ``u_part_se.g_chan[2]``, a lost reset of a code NCO
phase, or the decode of ``LFSR1_OUTPUT`` and ``CODE_ADDR`` in single
channels. The bench tracks with all 24 channels but compares full dumps
with the model only for a rotating subset, and reads back configuration
registers in a few channels. Others are the reset of ``irq`` in the
timebase, the second operation of a BIST read-write pair and the
occupancy test of the code fetch queue.

The next bench change is to compare every channel's dumps with the model
in the workload run, to read back every configuration register of every
channel after it is written, and to check ``irq`` during reset. The check
stays open in signoff/pending until a run passes its bars.
