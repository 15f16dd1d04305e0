Tile trial synthesis and the choice of PE_COLS
==============================================

Run: trial synthesis of ``gemm_tile`` at commit ``b1ee457``'s RTL with ``PE_COLS`` = 4 and ``SUM_STAGES`` = 2, LVT cells at SS, 1,250 ps with 38 ps uncertainty and a 5% derate, 8 threads.
The synthesis script was a scratch one, before the project's own.

The tile came to 13,491 cells, of which 1,448 are registers and 41 are clock gates, against the plan's 28,000 cells and 1,700 flops.
One PE is 1,657 cells.
The plan's estimate assumed more logic per PE than the leading-zero anticipator and compound adder need.

=======================  ============  ===========
Figure                   PE_COLS = 4   Plan
=======================  ============  ===========
cells                    13,491        28,000
registers                1,448         about 1,700
clock gates              41
slack at 1,250 ps        +4 ps         (estimate)
shortest period reached  999-1,015 ps
=======================  ============  ===========

Stage N limits the period: align register, 28-bit add with leading-zero anticipation, normalize, round, exponent select, sum register, 928 ps of arrival against 930 ps required at the shortest period.
Stages A and M are within a few picoseconds of it, so at 1,250 ps there is about 19% of margin and the third sum stage is not needed.
A trial with ``SUM_STAGES`` = 3 reached 767 ps, limited by stage A.

The netlist without layout buffers showed -150 to -200 ps with ideal clocks, because synthesis leaves high-fanout nets unbuffered for the layout's repair.

Decision
--------

The requirements allow ``PE_COLS`` from 3 to 5 after trial synthesis.
The tile scales with C, so C = 5 gives about 16,800 cells, still 40% under the plan and the closest the range allows.
We set ``PE_COLS`` = 5 and add nothing to reach the planned size.
The tile's own unit bench passes at C = 3, 4 and 5, and the engine's constants follow from the package.
The cell count at C = 5 from the project's synthesis is recorded in ``runs/runs.rst``.
