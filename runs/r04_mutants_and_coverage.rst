Run 04: mutants, coverage and the four-state reset check
========================================================

The first mutant draw on commit ``1d79c7f`` caught 26 of 30 mutants over
all modules and 18 of 20 in control logic, which passes the bars (85%
and 70%). Each survivor was then taken up with a better test or shown
to change nothing at the ports.

===  ===========================================  =======================================
no.  mutant                                       outcome
===  ===========================================  =======================================
22   tracker, entry slot select of a merged read  caught: wrong line on fab_rdat
24   tracker, writeback data bound in its own A3  caught: stale data to the requester
     cycle
104  snoop unit, RspS from the owner taken as     caught: directory row check
     removed
26   snoop unit, dirty flag on RspFwdI forced     no port effect, every RspFwdI case
                                                  writes already
29   completion, one bit of the response request  changes only the order of completions
     vector                                       of different entries, which is free
96   data buffers, reset term of the fab lock     redundant with the write-job term
===  ===========================================  =======================================

After the new tests the draw catches 28 of 30 and 19 of 20. The three
that remain are listed as weaknesses of the bench. None was removed by
changing the design or the draw.

Coverage over the twelve runs is 99.81% of lines (1042 of 1044) and
99.74% of branches (390 of 391). The branch left is the late bind of a
writeback in its own A3 cycle, which cannot happen because the bind is
registered from the order queue.

The new directed cases found an RTL fault. An unknown snoop response
opcode on an open snoop closed that snoop as RspI, so RdShared on M{2}
wrote S{1} (code 12) where O{2;1} (code 34) was due after the owner's
RspFwdO. The specification drops such a response as a protocol error.
Commit ``7ce48a1`` fixed the snoop unit.

The four-state reset check found that ``fab_rsp_op``, ``fab_rdat_beat``,
``mc_cmd_write`` and ``snp_req_op`` stayed unknown from reset release
until their first transfer. Commit ``405d419`` resets them, and the check
then passed 648 cycles with no unknown control output.
