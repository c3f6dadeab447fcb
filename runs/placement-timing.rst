Placed timing at the specification's clock
==========================================

The first placement of the complete netlist (commit 84bde97) had a worst setup slack of -335 ps at SS
before repair and -33.6 ps after it, with ideal clocks and the func SDC. The worst paths were logic
depth, not wire: the fill address (MSHR select, a fan-out of 55, then the record address add),
the combinational ready pins through the MSHR state, the bank's B3 decision into the fill buffer,
the response crossbar into the lane's popcount, and the recompaction aligner (-259 ps through a net
of fan-out 182).

The RTL was then changed unit by unit (commits b8fb179, 38e4581, e48a438, 48cf098, 372b272): the
arbiter starts from registers, the fill address comes from a fill queue and a prefix adder on
registered values, compares move to B2, the address generator does its popcount in stage A, and the
aligner decides each beat one cycle ahead. No port-level latency changed. Repair now runs after the
scan chains are stitched, which took the first run from about -300 to -34 ps.

=========  ========  =====  =========  ===========  ======  =========================
run        commit    WNS    TNS        hold (ideal) cells   note
=========  ========  =====  =========  ===========  ======  =========================
placement  84bde97   -33.6  -0.49 ns   -7.0 ps      78,345  first netlist
place-01   e3cb5ea   +15.2  0          -7.0 ps      74,451  bank, lane and port fixes
place-02   372b272   +20.8  0          -7.0 ps      78,441  all fixes
=========  ========  =====  =========  ===========  ======  =========================

Figures are from ``make place-report`` (SS, 5% derates, 27 ps uncertainty, ideal clocks). The hold
figure is before the clock tree and its hold repair; on the tree stage of the first placement hold
was +10.9 ps at FF (run cts-03). The placed design meets the clock at 53% of the L, but it does not
route there (run route-F): that is open.
