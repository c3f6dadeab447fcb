Clock spread at the port registers
==================================

The specification keeps every port register within 30 ps of the mean clock arrival, since the
port budgets count from that mean. On the eco-02 database our clock report read 31.0 ps at the
slow corner, and sign-off's clocks check passed with its own reading (limit 5% of the period,
45.5 ps).

Which reading is right
----------------------

Sign-off's clocks item for func at SS names its worst port register and the mean it reads it
against: "0.033501 ns (at most 0.04545), g_bank[1].u_bank.u_mshr.replay_lane[0]$_DFF_P_/CLK at
0.4519, mean 0.4184; 0 of 1703 port registers over" (run signoff-02). So sign-off read 33.5 ps,
not less than 30.

Our report took as port registers only the flops that a port reaches through buffers and
inverters (1,359 of them), and replay_lane[0] is not one: its output reaches a response port
through logic. Sign-off counts the registers at the ends of every port path, through any logic.
Both read an arrival as the mean of the early and late edge, against the mean of all the clock's
registers. With sign-off's SPEF of signoff-02 read in place of our extraction, the corrected
report gives 1,675 port registers, 418.3 ps mean and replay_lane[0] at 451.8 ps, 33.5 ps late,
as sign-off does. Our old reading was wrong, and so was the design: 74 port registers lay more
than 30 ps after the mean.

Fix
---

scripts/clock_report.tcl now finds port registers through any logic (the procedure is in
flow/clock_common.tcl, shared with the tree stage), reads them against the mean of all registers
and lists the ten latest.

The late port registers sat on the deepest branches of the tree, ending in BUFx4 and BUFx8 leaf
buffers that drive 12 to 16 flops each (for example the branch near (30, 75) um feeding bank 2's
hold_lanes registers, nine buffers deep from the clock pin at the west edge). The tree stage now
raises, by one size, each clock buffer that drives a port register estimated more than a margin
late, and the buffers above it. Our estimates before routing compress the spread by about 1.6
(25.4 ps estimated against 40.3 ps routed in run route-J), hence a margin of a few ps.

=========================================  ===========  ===========  ===========
slow corner, our extraction                route-J      route-K      route-L
=========================================  ===========  ===========  ===========
margin, buffer levels raised               none         12 ps, 2     8 ps, 3
clock buffers raised                       0            26           26
port registers                             1,675        1,675        1,675
worst port register after the mean         40.3 ps      31.5 ps      31.5 ps
port registers over 30 ps                  89           56           56
all registers, spread                      77.1 ps      72.6 ps      72.6 ps
=========================================  ===========  ===========  ===========

A third level changed nothing, since the buffers above the leaves are BUFx12 already. A trial
that let those go on to BUFx16f (run route-M, not kept) raised 44 buffers and read 36.4 ps, with
229 port registers over 30 ps and 80.3 ps of spread over all registers: the larger buffers load
the branches above them. The remaining lateness is the depth of the western branches rather
than their drive.
