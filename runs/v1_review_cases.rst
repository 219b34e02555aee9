V1: cases of the second plan review on the signed-off design
============================================================

The three cases of the second plan review (S1 to S3 in the design review)
were run on the design as signed off in runs P5 and T4 (sources e9cc23b),
together with a bad input for each check, to see that the check catches the
case. No case needed a change of the design.

S1, the mixer's negation of -4
------------------------------

Check: bench run ``test=frontend``. Its first front-end setting, unit weights,
gives each antenna the value -4 in one of the four positions of a period-4
pattern, and the four antennas hold it in different positions. The mixer's
phase also has period 4, so each phase meets a -4 whatever the alignment of
the samples. The reference model computes the mixer in unbounded integers.
The run passes in the bench of P5 and T4.

Bad input: a scratch copy of the RTL whose mixer negates in three bits and
sign-extends the wrapped result, so that -(-4) reads -4. The sign-off
command's bench check on that copy (``--only lock,design,bench``):

::

   FAIL  bench        8 of 14 items passed, 80 s
     fail run/test=frontend: BENCH FAIL, after: ERROR: setting 0, channel 4 P_I:
       read 0x00fff200, model gives 0x00fffa00

The runs ``workload``, ``codes``, ``secondary``, ``fetch`` and ``bist`` fail on
the same copy.

S2, fill in the monitor keep-out
--------------------------------

Check: ``make top-check-fill`` on the final GDS of T4, after the no-fill
shapes and the fill:

::

   check_fill: checking fill in (360000,362880;760000,762880) of build/tiller_trk/final.gds
     ok    Activ      0 fill shapes in the keep-out
     ...
     ok    TopMetal2  0 fill shapes in the keep-out
   check_fill: no fill in the keep-out

The density deck of T4's DRC ran on that GDS, keep-out empty, with no
marker. Bad input: ``make top-check-fill-fault`` fills the sealed GDS without
the no-fill shapes, and the check fails as it must (61,526 fill shapes in the
keep-out, from 1,455 on TopMetal1 to 10,794 on Metal1).

S3, resets during scan shift
----------------------------

Check: ``make scan-shift-partition`` and ``make scan-shift-top``, the latter
with ``spi_cs_n`` held high. A probe on the check itself found that its chain
tracer demanded only that each chain flop's asynchronous pins be held by the
test settings, not that they be held inactive, so a flop held in reset by a
constant passed the trace (the simulation that follows would still have lost
the pattern there). Commit acffec3 makes the tracer fail on a clear or preset
that the test settings hold active. On the routed netlists of P5 and T4 the
trace still passes: 3 chains of 10,937 flops at the top, every one of the
32,811 flops on a chain, the reset synchronizers' and soft-reset registers'
flops among them.

Bad input: ``make scan-reset-fault`` ties the select of one test-mode bypass
low in a copy of each routed netlist:

::

   scan_reset_bypass: select of u_regs.g_reset[3].u_gate.u_bypass tied low, it was test_mode
   FAIL chain scan_in[1] to scan_out[1]: g_chan[3].u_chan.u_epoch.dump_code_phase[19]$_DFF_PN0_:
     RESET_B is not held by the test settings
   scan-reset-fault-partition: the check reports the deliberate fault, as it must

   scan_reset_bypass: select of u_reset_gate_spi_frame.u_bypass tied low, it was net3766
   FAIL chain sample_data[0] to irq: u_spi.shift[15]$_DFF_PN0_: the test settings hold its clear
     active (RESET_B)
   scan-reset-fault-top: the check reports the deliberate fault, as it must

Before acffec3 the second fault passed the trace. Removing the bypass of the
core reset synchronizer (``u_reset_core``) by hand failed all three chains of
the top in the same way.
