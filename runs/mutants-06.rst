Mutant run 06: the top with the band of run top-21
==================================================

The sign-off command's mutants check of the top (run s11_top_function,
one job) on the RTL of commit 5449f97 caught 26 of 30 mutants over all
modules (86.7%, at least 85) and 19 of 20 in control logic (95%, at least
70), so the check passes. The command did not try survivors for
differences that no output uses (the design is too large). No RTL was
changed and no test was added in this run; the survivors stand as listed
weaknesses:

- Survivor 2: the enable of ``u_part5.u_vault_w.u_result_gate`` stuck at
  1 (``rtl/lib/vsch_clock_gate.sv`` line 10). The gated registers then
  load in every cycle, and no run of the bench saw a different result;
  why was not traced in this run.
- Survivor 13: bit 3 of ``u_part7.u_register_slice.request_addr`` stuck at
  0 in the decode of ``BIST_STATUS`` (``rtl/part/vsch_register_slice.sv``
  line 144). A read of the address that differs from ``BIST_STATUS`` in
  that bit then returns the BIST status; the bench reads no such address
  of partition 7.
- Survivor 14: bit 1 of the write buffer's free index inverted in
  ``enq_hot`` of ``u_part6.u_vault_w.u_wbuf`` (``rtl/part/vsch_wbuf.sv``
  line 59). No run of the bench saw a different result; whether a case
  that fills that write buffer would was not traced in this run.
- Survivor 19: the lane arbiter term of run record mutants-05 (west
  arbiter of steering stop 4), which ``make check-band-unit`` catches and
  the top testbench does not.
- Survivor 104 (control): ``u_band.g_stop[5].u_result_queue.u_store``'s
  ``in_ready`` stuck at 1 (``rtl/top/vsch_band_fifo.sv`` line 38). The
  result credits are meant to keep the queue from filling in legal use, so
  the mutant should change no legal run; the band's assertion on a write
  into a full result queue (``make check-band-assertions``) guards that
  rule in simulation.

Coverage in the same run: 100% of lines and 99.4% of branches.
