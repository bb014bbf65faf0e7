# Brodnica-BFW

Brodnica-BFW is the sounding-based downlink beamforming weight engine of a WiMAX TDD base-station
baseband. During the uplink sounding zone it accumulates the covariance matrix of each of 256
user/band slots from four-antenna channel vectors. After the zone it finds each matrix's dominant
eigenvector by six steps of power iteration and stores it as four complex 16-bit weights, which
the downlink precoder reads by slot. The block is hardened flat in IHP SG13G2 at 140 MHz as the
level `bfw`, with 14 SRAM macros.

![Release 1.1 layout: the release 1.0 layout with ECO eco1](runs/img/eco1.png)

## Status

Release 1.1 is commit `c318048`. It adds the read-only register `WGT_COUNT` at 0x018 and version 2
in `ID`, built as ECO `eco1` on the routed layout of release 1.0 (`doc/eco1.rst`). One
`make -j2 signoff THREADS=7` from a clean checkout of `c318048` rebuilt release 1.0's layout byte
for byte, applied the ECO, and passed every step in 195 minutes (`runs/signoff_8.rst`):
`SIGNOFF PASS bfw_eco1: 30 passed` with `lock` and `frozen` passing against the released database
(249 cells added, none moved, removed or resized, 456 nets rerouted), `SIGNOFF PASS bfw: 28
passed` on release 1.0, and on both layouts the floorplan targets, every own script, scan shift and
BIST with the layout's delays, and the views with their check. In the same checkout the release run
`signoff run signoff/bfw_eco1.toml --release` gave `SIGNOFF PASS bfw_eco1: 31 passed`, `record`
included (`runs/release_1_1.rst`). The figures below come from that run of `c318048`; the ECO
layout is byte for byte the one of `runs/eco1_2.rst`. Commits after `c318048` change only records
and documents.

Release 2.0, a new base with spare cells for metal-only ECOs (`doc/release_2.rst`,
`doc/spares.rst`), is in development and not signed off. `make signoff` now builds and signs off
release 2.0, and `make signoff-1x` releases 1.0 and 1.1. What its development build has shown,
at 12 threads, from the flow of `d5de96b` with the ECO's extraction named by `26f0d88`:

| Item | Target | Release 2.0 development build | Run | State |
|---|---|---|---|---|
| Area recovery by Booth-encoded multipliers | measured before adoption | 11,372 um2 more at synthesis, setup -1.097 ns at placement | `runs/r2_booth.rst` | not adopted |
| Spare cells | a change of eco1's size near the units, every register near a cluster | 69 clusters, 1,200 cells, 96 flops in the chains, 16,613 um2; 36 `clk_core` and 20 `pclk` flops and 261 gates within 200 um of the units; every register within 494 um | `runs/r2_spares.rst` | placed and checked |
| Setup at global route | -0.10 ns or better | -0.020 ns | `runs/r2_closure.rst`, `runs/r2_tree.rst` | met |
| Post-route timing ECO | 250 cell changes or fewer | 351 cell changes, 697 nets (release 1.0: 503, 999), most of them slew repairs at the macro inputs' hold cells | `runs/r2_route.rst` | missed after three attempts at setup |
| Utilization of the final layout | 48% or less | 47.95% with the spares | `runs/r2_route.rst` | met |
| Setup, hold | 0 ns or more | -0.008 ns (one endpoint, macro read into `cov_rd_data[168]`), +0.042 ns | `runs/r2_route.rst` | open: needs a second ECO round |
| Capacitance | Liberty's | one macro output 0.34 fF over (64.34 of 64 fF) | `runs/r2_route.rst` | open: needs a second ECO round |
| clk_core skew, insertion, macro lead | 0.6 ns, 3.0 ns, 0.2 ns | 0.595 / 0.359 / 0.227 ns skew, 2.777 ns, 0.174 ns | `runs/r2_route.rst` | met, skew 5 ps under its limit |
| Power, static drop | 1.6% at the workload's power | 100.4 mW, 0.462% | `runs/r2_route.rst` | met |
| `frozen`, `equiv`, `rtl`, `grid`, `routing`, `antenna` and 11 more checks | pass | pass on the development layout | `runs/r2_route.rst` | met in development |
| Own scripts: floorplan and spares, EM, trunk, TopMetal2, chains, scan shift, four-state, BIST, density | pass | all pass on the development layout (EM 21.3% / 7.0%, trunk 8.7%) | `runs/r2_route.rst` | met in development |
| Scan shift and BIST with SDF | pass at the slow and fast corners | pass on the development layout, after a fix of the SDF script for spare outputs | `runs/r2_route.rst` | met in development |
| Views and their check | nine views agree with the layout | not yet run to the end, after a fix of the views script for spare outputs | `runs/r2_route.rst` | open |
| LVS, gatesim | pass | pass on the development layout | `runs/r2_route.rst` | met in development |
| DRC | no marker | not yet run to the end on a 2.0 layout | | open |
| Sign-off of release 2.0 | `SIGNOFF PASS bfw_r2` from a clean checkout, with `lock` and `frozen` | not run: the first clean-checkout run was stopped at its tree stage, which this session then fixed (`runs/r2_tree.rst`) | | open |

Releases 1.0 and 1.1 were rebuilt from a clean checkout of `84af7c2` with `make eco eco1`
(7,527 s): every stage database, DEF and netlist of both layouts equals the recorded one of
`runs/signoff_8.rst` byte for byte, the GDS files apart from their header dates, and the
extraction that the timing ECO reads apart from its `*DATE` line. Brought to `d5de96b`, whose
tree-stage script gained a step that only release 2.0 turns on, the same checkout ran release
1.0's tree stage again and got the same database byte for byte, so `make eco eco1` ran nothing
after it. The commits after `d5de96b` change only records and documents.

Release 1.0 (commit `a51b2a0`, `runs/release_1.rst`) stays buildable: its RTL, testbench and
constraints are locked and unchanged, and the same `make signoff` (now `make signoff-1x`) rebuilt its layout byte for byte
(the GDS apart from its header dates) and signed it off again.

Open items:

- Release 2.0 is not signed off: its development layout misses setup at one endpoint (-0.008 ns)
  and capacitance at one macro output (0.34 fF), which need a second, scripted ECO round on the
  routed database; DRC and the views have not run to the end on it; and the clean-checkout
  `make signoff` has not run to the end.
- Release 2.0's post-route timing ECO makes 351 cell changes against the target of 250, because
  the macro inputs' hold delay cells exceed the slew target once routed. Setup at global route
  (-0.020 ns) met its target.
- The tree stage of release 2.0 takes 14 minutes, against 9 for release 1.0, and its skew is
  0.595 ns at the slow corner against the 0.6 ns limit.

- The flow's known weakness: global route read setup -0.185 ns on the calibrated estimate and the
  sign-off extraction -0.277 ns before the timing ECO, so release 1.0's layout closed only through an
  ECO of 503 cell changes and 999 rerouted nets, at +0.037 ns. Release 1.0 is frozen, so this stays.
- ECO `eco1` routes slowly: two detailed routes of the whole block, 57 minutes at 8 threads.
- The GDS and the extraction that the release's timing ECO reads are remade by file date, and the
  extraction carries its date, so a `build/` copied from another checkout reruns the timing ECO
  once (13 minutes, the same layout byte for byte). A clean checkout is not affected.
- Four control mutants survive and cannot be seen at the ports (`runs/eco1_2.rst`).
- Unchecked by the tool and the own scripts: the tool's DRC does not check density (measured by
  `make check-density`, `doc/integration.rst`), the drop at 1.25 times is scaled from the workload's
  power and not solved, and the SRAMs are black boxes in LVS and DRC.

`signoff/pending` is empty.

| Target | Specification | Measured on the ECO layout (release 1.1) | Run | State |
|---|---|---|---|---|
| Setup slack, slow corner, every mode | 0 ns or more | +0.036 ns | `runs/signoff_8.rst` | met |
| Hold slack, every corner and mode | 0 ns or more | +0.040 ns (`shift`, fast) | `runs/signoff_8.rst` | met |
| Slew, capacitance, fanout | Liberty's and 8 | no pin over | `runs/signoff_8.rst` | met |
| Clock slew | 150 ps at the typical corner | 93.2 ps worst | `runs/signoff_8.rst` | met |
| LVS, routing, antenna | clean | clean | `runs/signoff_8.rst` | met |
| DRC | no marker | 0 (density not checked by the tool) | `runs/signoff_8.rst` | met |
| ECO: released cells moved, cells added, nets rerouted | 0, 300 or fewer, 500 or fewer (the ECO's goals) | 0, 249, 456 | `runs/signoff_8.rst` | met |
| Vector interval at full rate | 5 cycles or fewer | 4.992 cycles | `runs/signoff_8.rst` (bench `workload`) | met |
| Last vector to all weights valid | 22,400 cycles (160 us) or fewer | 15,573 cycles | `runs/signoff_8.rst` (bench `workload`) | met |
| Iterate phase for 256 slots | 16,000 cycles or fewer | 15,551 cycles | unit test `tb_pi_engine` | met |
| clk_core skew over every sink | 0.6 ns or less | 0.483 ns slow, 0.352 typical, 0.293 fast | `runs/signoff_8.rst` | met |
| clk_core insertion delay | 3.0 ns or less | 2.909 ns | `runs/signoff_8.rst` | met |
| Macro clock pins ahead of the register mean | 0.2 ns or less | 0.140 ns | `runs/signoff_8.rst` | met |
| Die area | 5,455,400 um2 or less | 5,455,335 um2 | `runs/signoff_8.rst` | met |
| Utilization of the final layout | 48% or less | 47.98% | `runs/signoff_8.rst` | met |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.477% worst rail at 103.1 mW | `runs/signoff_8.rst` | met |
| Supply electromigration at 1.25 times | under 50% of each DC limit | 21.4% worst wire (Metal1), 7.2% worst via (TopVia2) | `runs/signoff_8.rst` | met |
| Clock trunk at 1.25 times | double width, under 50% of each DC limit | every wire at double width, 8.6% worst (one Via1 cut) | `runs/signoff_8.rst` | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no pair closer | `runs/signoff_8.rst` | met |
| Scan shift, four-state, BIST on the final netlist | every chain, no unknown control output, BIST passes | all pass with zero delays, on all 8 chains of 990 to 991 flops; scan shift and BIST also with the ECO layout's delays at the slow and fast corners | `runs/signoff_8.rst` | met |
| Synthesized cells | 64,000 or fewer (planned about 32,000) | 56,434 | `runs/signoff_8.rst` | met, over plan |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.6% and 98.9%; 30 of 30 and 16 of 20 | `runs/signoff_8.rst` | met |

The cell count is 76% over the planned 32,000, mostly in the exact 16x16 multipliers of the array
and the loader and banks of the power-iteration engine (`runs/size_study.rst`). The patched RTL
synthesizes to fewer cells than release 1.0's (58,023), because ABC maps the whole flat design
afresh. The layout keeps release 1.0's gates, and `equiv` proves them against the new netlist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit tests of the release and of the ECO, the sign-off tool's lock against every configuration, design, bench, coverage and mutants of the ECO's patched design (release 1.1's and 2.0's function), the ECO's patch applied, synthesized and compared, release 2.0's synthesis and placement with its spare cells, the floorplan and spare check with its planted faults, and the early sign-off run of release 2.0. About 20 minutes. |
| `make place` | Synthesis, floorplan, macros, pins, scan replacement, power grid and placement into `build/flow/`. |
| `make bench` | Every testbench run on the RTL with Verilator (`LANES=3` for the three-lane build). |
| `make test-bist-fault` | BIST on macro models with a fault in each of the 14 macros. |
| `make eco` | The routed layout, the sign-off tool's parasitics of it, and the timing ECO into `build/flow/eco/`, the delivered layout. |
| `make views` | The hand-off views of the release 1.0 layout into `build/views/` and of the ECO layout into `build/views-eco1/` (`doc/integration.rst`), and `make check-views` compares the timing views with the block. |
| `make eco1` | ECO `eco1` (release 1.1): the patch applied to a copy in `build/eco1/src/`, its synthesis, the change derived from the two netlists, and the ECO on the release's routed database into `build/eco1/11_final.{odb,def,v,gds}` (`doc/eco1.rst`). |
| `make signoff` | Release 2.0 from a clean checkout: its whole flow in `build/r2/` (synthesis of the patched RTL, placement with the spare cells, tree, routing, the timing ECO into `build/r2/eco/` and its second round into `build/r2/eco2/`), then `signoff run signoff/bfw_r2.toml --record`, the floorplan targets with the spares, the project's own scripts, scan shift and BIST with the layout's delays, `check-density`, and the views with `check-views` (`doc/release_2.rst`). The layout stages run at 12 threads whatever THREADS says, since they repeat byte for byte only at one count; THREADS sets the rest. |
| `make release-r2` | `signoff run signoff/bfw_r2.toml --release` on the same build, after `make signoff`. |
| `make r2-STAGE` | One flow stage of release 2.0 (`r2-synth`, `r2-place`, `r2-grt`, ...), and `make r2-check-floorplan` the floorplan and spare targets on its placed database. |
| `make signoff-1x` | Releases 1.0 and 1.1: the whole flow to the release's GDS and ECO `eco1` on it, then for each the whole `signoff` run with `--record`, the own scripts, scan shift and BIST with the layout's delays, and the views. `make -j2 signoff-1x THREADS=7` runs the two side by side. The layout stages run at 12 threads for the release and 8 for the ECO. |
| `make signoff-eco1` | The ECO's half of `make signoff-1x` alone. |
| `make bench-eco1`, `make unit-eco1` | The patched testbench and the ECO's unit tests on the patched RTL. |
| `make check-density` | Metal density of a GDS over the block and the kit's windows (`DENSITY_GDS`, `doc/integration.rst`). |
| `make checks` | The project's own scripts on the final layout (`doc/signoff_scripts.rst`). |
| `make unit` | The unit testbenches. |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Tools

The project needs, on `PATH`: `signoff` (the sign-off command, which judges every check), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 (the own scan, four-state and BIST runs), KLayout and Python 3.11 with pytest and numpy. The IHP
SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, clock tree, flow, integration notes, own scripts, design review, ECO eco1, release 2.0 and its spare cells |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and its tests |
| `tb/` | Self-checking top-level testbench |
| `eco/` | Each ECO on the released layout: its RTL and testbench patches, the derivation of its netlist change and the script on the routed database |
| `tests/` | Unit testbenches, those of each ECO included, generated test cases and their generators |
| `constraints/` | One SDC per mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
