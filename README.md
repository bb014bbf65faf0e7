# Brodnica-BFW

Brodnica-BFW is the sounding-based downlink beamforming weight engine of a WiMAX TDD base-station
baseband. During the uplink sounding zone it accumulates the covariance matrix of each of 256
user/band slots from four-antenna channel vectors. After the zone it finds each matrix's dominant
eigenvector by six steps of power iteration and stores it as four complex 16-bit weights, which
the downlink precoder reads by slot. The block is hardened flat in IHP SG13G2 at 140 MHz as the
level `bfw`, with 14 SRAM macros.

![Routed layout after the timing ECO](runs/img/final.png)

## Status

Not signed off. The RTL is frozen at commit `d80b1a4`: 56,786 cells and 790,505 um2 of standard
cells at synthesis, in a die of 2,652.96 x 2,056.32 um (core 2,612.64 x 2,010.96 um, 1.3:1), where
the routed layout comes to 46.4% utilization. From then on an RTL change needs a reason from a
report, a review or a failing test.

The layout figures come from the flow of commit `dbff99c`: the second routed pass
(`runs/route_2.rst`), judged whole by the `signoff` command before the timing ECO
(`runs/signoff_3.rst`), and the layout after its third ECO round (`runs/eco_1.rst`), judged whole
again (`runs/signoff_4.rst`). That ECO round met the shift mode and brought setup and hold within
0.08 ns, but its incremental route left the clock trunk open, so its slack figures do not stand for
a whole trunk. The committed flow (a fourth round, which takes the trunk's double-width rule off
and runs up to six antenna rounds) clears the antenna rule but still leaves two trunk nets open,
and its slack, LVS and DRC have not been judged. Every open item stands in `signoff/pending` with
its figure.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup slack, slow corner, every mode | 0 ns or more | -0.603 ns before the ECO; -0.077 ns (2 endpoints) after it, on an open trunk | `runs/signoff_3.rst`, `runs/signoff_4.rst` | open |
| Hold slack, every corner and mode | 0 ns or more | -0.094 ns before the ECO; -0.010 ns (2 endpoints) after it; shift met after it | `runs/signoff_3.rst`, `runs/signoff_4.rst` | open |
| Slew, capacitance, fanout | Liberty's and 8 | after the ECO: 20 slew pins at slow, 29 at fast, 24 capacitance pins; fanout met | `runs/signoff_4.rst` | open |
| LVS, routing opens | clean | clean before the ECO; 3 clock trunk nets open after the third round, 2 after the fourth | `runs/signoff_3.rst`, `runs/signoff_4.rst`, `runs/eco_1.rst` | open |
| Antenna | no violation | clean before the ECO; 2 nets after the third round (ratio 360.7 and 235.3, limit 200); clean after the fourth | `runs/signoff_4.rst`, `runs/eco_1.rst` | met on the committed flow's layout |
| DRC | no marker | 0 before the ECO; 9 after it, all on the open clock trunk | `runs/signoff_3.rst`, `runs/signoff_4.rst` | open |
| Vector interval at full rate | 5 cycles or fewer | 4.992 cycles | bench `workload` | met |
| Last vector to all weights valid | 22,400 cycles (160 us) or fewer | 15,573 cycles | bench `workload` | met |
| Iterate phase for 256 slots | 16,000 cycles or fewer | 15,551 cycles | unit test `tb_pi_engine` | met |
| clk_core skew over every sink | 0.6 ns or less | 0.527 ns slow, 0.350 typical, 0.238 fast (sign-off tool: 0.502) | `runs/signoff_4.rst` (before the ECO) | met |
| clk_core insertion delay | 3.0 ns or less | 2.696 ns | `runs/signoff_4.rst` (before the ECO) | met |
| Macro clock pins ahead of the register mean | 0.2 ns or less | 0.089 ns | `runs/signoff_4.rst` (before the ECO) | met |
| Utilization of the final layout | 48% or less | 46.4% routed, 46.6% after the ECO | `runs/route_2.rst` | met |
| Static IR drop per rail | 1.6% or less at the workload's power | passes at 108.7 mW | `runs/signoff_4.rst` | met |
| Supply electromigration | under 50% of the DC limit at 1.25 times | 21.2% worst wire (Metal1), 7.7% worst via (TopVia2) | `runs/signoff_4.rst` | met |
| Clock trunk current | under 50% of each wire's and via's DC limit | 8.6% worst (a single Via1 cut), before the ECO | `runs/signoff_4.rst` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no pair closer | `runs/signoff_4.rst` | met |
| Scan shift, four-state, BIST on the final netlist | every chain, no unknown control output, BIST passes | all pass | `runs/signoff_4.rst` | met |
| Synthesized cells | 64,000 or fewer (planned about 32,000) | 56,786 | `runs/route_2.rst` | met, over plan |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.5% and 98.9%; 30 of 30 and 16 of 20 | `runs/signoff_3.rst` | met |

The cell count is 77% over the planned 32,000, mostly in the exact 16x16 multipliers of the array
and the loader and banks of the power-iteration engine (`runs/size_study.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit tests, the sign-off tool's lock, design and bench checks, the flow through placement, the floorplan check and the early sign-off run. About 20 minutes. |
| `make place` | Synthesis, floorplan, macros, pins, scan replacement, power grid and placement into `build/flow/`. |
| `make bench` | Every testbench run on the RTL with Verilator (`LANES=3` for the three-lane build). |
| `make test-bist-fault` | BIST on macro models with a fault in each of the 14 macros. |
| `make eco` | The routed layout, the sign-off tool's parasitics of it, and the timing ECO into `build/flow/eco/`, the delivered layout. |
| `make signoff` | The whole flow to the ECO's GDS, then the whole `signoff` run and the project's own scripts. Hours. |
| `make checks` | The project's own scripts on the final layout (`doc/signoff_scripts.rst`). |
| `make unit` | The unit testbenches. |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command, which judges every check), Yosys
with `read_slang`, OpenROAD, Verilator 5, KLayout and Python 3.11 with pytest and numpy. The IHP
SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Unit testbenches, generated test cases and their generator |
| `constraints/` | One SDC per mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
