# Brodnica-BFW

Brodnica-BFW is the sounding-based downlink beamforming weight engine of a WiMAX TDD base-station
baseband. During the uplink sounding zone it accumulates the covariance matrix of each of 256
user/band slots from four-antenna channel vectors. After the zone it finds each matrix's dominant
eigenvector by six steps of power iteration and stores it as four complex 16-bit weights, which
the downlink precoder reads by slot. The block is hardened flat in IHP SG13G2 at 140 MHz as the
level `bfw`, with 14 SRAM macros.

![Release 2.0 layout with its spare clusters marked](runs/img/r2.png)

## Status

Release 2.0 is commit `a2bb9ba`: a new base of the block with release 1.1's function, rebuilt from
synthesis with 1,200 spare cells in 69 clusters for metal-only ECOs, inside release 1.0's outline,
pins, macro places and power grid (`doc/release_2.rst`, `doc/spares.rst`). One `make signoff
THREADS=12` from a clean checkout of `a2bb9ba`, with an empty `HOME` and the locked release beside
it, built the layout and passed every step (`runs/r2_signoff_1.rst`): `SIGNOFF PASS bfw_r2: 30
passed` with `lock` and `frozen` passing, the floorplan targets with the spares, every own script,
scan shift and BIST with the layout's delays at the slow and fast corners, `check-density`, and the
nine views with `check-views`. In the same checkout `make release-r2` ran `signoff run
signoff/bfw_r2.toml --release` and gave `SIGNOFF PASS bfw_r2: 31 passed`, `record` included
(`runs/release_2_0.rst`). The figures below come from the recorded run. Commits after
`a2bb9ba` add a port timing table of the views and its test, let CI take pytest from apt, and
change records and documents; no flow stage or sign-off step.

| Target | Specification | Release 2.0 (`a2bb9ba`) | Release 1.1 (`c318048`) | State |
|---|---|---|---|---|
| Setup slack, slow corner, every mode | 0 ns or more | +0.070 ns | +0.036 ns | met |
| Hold slack, every corner and mode | 0 ns or more | +0.042 ns (`func`, fast) | +0.040 ns (`shift`, fast) | met |
| Slew, capacitance, fanout | Liberty's and 8 | no pin over | no pin over | met |
| Clock slew | 150 ps at the typical corner | 71.5 ps worst | 93.2 ps | met |
| LVS, routing, antenna | clean | clean | clean | met |
| DRC | no marker | 0 (density not checked by the tool) | 0 | met |
| Vector interval at full rate | 5 cycles or fewer | 4.992 cycles (bench `workload`) | 4.992 | met |
| Last vector to all weights valid | 22,400 cycles (160 us) or fewer | 15,573 cycles (bench `workload`) | 15,573 | met |
| Iterate phase for 256 slots | 16,000 cycles or fewer | 15,551 cycles (unit test `tb_pi_engine`) | 15,551 | met |
| clk_core skew over every sink | 0.6 ns or less | 0.595 ns slow, 0.359 typical, 0.227 fast | 0.483, 0.352, 0.293 ns | met, 5 ps under at the slow corner |
| clk_core insertion delay | 3.0 ns or less | 2.777 ns | 2.909 ns | met |
| Macro clock pins ahead of the register mean | 0.2 ns or less | 0.174 ns | 0.140 ns | met |
| Die area | 5,455,400 um2 or less | 5,455,335 um2 | 5,455,335 um2 | met |
| Utilization of the final layout | 48% or less | 47.95% with the spares | 47.98% | met |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.462% worst rail at 100.4 mW | 0.477% at 103.1 mW | met |
| Supply electromigration at 1.25 times | under 50% of each DC limit | 21.3% worst wire (Metal1), 7.0% worst via (TopVia2) | 21.4%, 7.2% | met |
| Clock trunk current, C x V x f at 1.32 V and 140 MHz | double width, under 50% of each DC limit | every wire at double width, 8.7% worst (one Via1 cut) | 8.6% | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no pair closer | no pair closer | met |
| Scan shift, four-state, BIST on the final netlist | every chain, no unknown control output, BIST passes | all pass with zero delays, on 8 chains of 1,002 to 1,003 flops (96 spares); scan shift and BIST also with the layout's delays at the slow and fast corners | all pass, 8 chains of 990 to 991 flops | met |
| Synthesized cells | 64,000 or fewer (planned about 32,000) | 56,434 | 56,434 | met, over plan |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.6% and 98.9%; 30 of 30 and 16 of 20 | the same | met |
| Spare cells | a change of eco1's size near the units, every register near a cluster | 69 clusters, 1,200 cells, 16,613 um2; 36 `clk_core` and 20 `pclk` flops, 261 gates, 29 delay cells and 58 diodes within 200 um of the units; every register within 494 um (limit 500) | none | met |
| Setup at global route | -0.10 ns or better | -0.020 ns | -0.185 ns (release 1.0) | met |
| Post-route timing ECO | 250 cell changes or fewer | 354 cell changes, 706 nets, in two rounds | 503, 999 (release 1.0) | missed after three attempts |

The spare count comes from the headroom that release 2.0's own placement and global route left
under the 48% limit, less the timing ECO's share (`runs/r2_spares.rst`). Booth-encoded
multipliers were measured first and not adopted: they gave 11,372 um2 more at synthesis and setup
1.097 ns worse at placement (`runs/r2_booth.rst`). Setup at global route met its target once the
repair there could buffer a small gate driving a long wire into a macro pin channel
(`runs/r2_closure.rst`, `runs/r2_tree.rst`). The post-route ECO's size comes from slew, not
setup: the hold delay cells at the macro data inputs exceed the slew target once routed
(`runs/r2_route.rst`). A second ECO round of three cell changes mends the last setup endpoint and
macro output load that the first left (`runs/r2_eco2.rst`).

The cell count is 76% over the planned 32,000, mostly in the exact 16x16 multipliers of the array
and the loader and banks of the power-iteration engine (`runs/size_study.rst`).

### Releases 1.0 and 1.1

Releases 1.0 (`a51b2a0`, `runs/release_1.rst`) and 1.1 (`c318048`, `runs/release_1_1.rst`) stay
buildable with `make signoff-1x`. Release 1.1 adds the read-only register `WGT_COUNT` at 0x018 and
version 2 in `ID`, built as ECO `eco1` on the routed layout of release 1.0 (`doc/eco1.rst`), and
was signed off from a clean checkout of `c318048` (`runs/signoff_8.rst`, `SIGNOFF PASS bfw_eco1:
30 passed` and `SIGNOFF PASS bfw: 28 passed`).

For release 2.0 they were rebuilt from a clean checkout of `84af7c2` with `make eco eco1` (7,527
s): every stage database, DEF and netlist of both layouts equals the recorded one of
`runs/signoff_8.rst` byte for byte, the GDS files apart from their header dates, and the
extraction that the timing ECO reads apart from its `*DATE` line. Brought to `d5de96b`, whose
tree-stage script gained a step that only release 2.0 turns on, the same checkout ran release 1.0's
tree stage again and got the same database byte for byte. Later commits changed no layout stage
that release 1.x runs. Two sign-off scripts changed for spare cells' unconnected outputs
(`ce51cd5`, `78f382b`): with the views script of `78f382b`, release 1.1's 28 view files came out
byte for byte as before, and with the SDF script of `ce51cd5` scan shift and BIST with SDF
passed again on release 1.1's layout at the slow and fast corners, both in the development build.
They were not run again on release 1.0's layout. The picture script gained an optional file of marks, which release
1.x's pictures do not use.

Open items:

- The post-route timing ECO of release 2.0 makes 354 cell changes against the target of 250,
  after three closure attempts aimed at setup (Booth multipliers, a tighter leaf balance, and
  buffering in the global-route repair, which met the global-route target). The remaining size is
  slew repair at the macro inputs' hold delay cells, and a pre-route slew target at those pins
  would be the next attempt.
- Release 2.0's skew is 0.595 ns at the slow corner against the 0.6 ns limit, and its tree stage
  takes 13 minutes against 9 for release 1.0.
- Release 2.1, a metal-only ECO on the spares, is what closes the review's rows on spare diodes
  and delay cells (`doc/design_review.rst`, L3 and L4).
- The flow's known weakness, as in release 1.0: setup reads worse at global route than on the
  sign-off extraction by a margin that changes from run to run, so the post-route ECO stays.
- ECO `eco1` routes slowly: two detailed routes of the whole block, 57 minutes at 8 threads.
- The GDS and the extractions that the timing ECO rounds read are remade by file date, and the
  extraction carries its date, so a `build/` copied from another checkout reruns the ECO once. A
  clean checkout is not affected.
- Four control mutants survive and cannot be seen at the ports (`runs/eco1_2.rst`).
- The `rtl` check rests on random cycles for 9 of 31,020 compare points in release 2.0 (multiplier
  products).
- Unchecked by the tool and the own scripts: the tool's DRC does not check density (measured by
  `make check-density`, `doc/integration.rst`), the drop at 1.25 times is scaled from the workload's
  power and not solved, and the SRAMs are black boxes in LVS and DRC.

`signoff/pending` is empty.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the port timing table's test on damaged views, unit tests of the release and of the ECO, the sign-off tool's lock against every configuration, design, bench, coverage and mutants of the ECO's patched design (release 1.1's and 2.0's function), the ECO's patch applied, synthesized and compared, release 2.0's synthesis and placement with its spare cells, the floorplan and spare check with its planted faults, and the early sign-off run of release 2.0. About 20 minutes. |
| `make place` | Synthesis, floorplan, macros, pins, scan replacement, power grid and placement into `build/flow/`. |
| `make bench` | Every testbench run on the RTL with Verilator (`LANES=3` for the three-lane build). |
| `make test-bist-fault` | BIST on macro models with a fault in each of the 14 macros. |
| `make eco` | The routed layout, the sign-off tool's parasitics of it, and the timing ECO into `build/flow/eco/`, the delivered layout. |
| `make views` | The hand-off views of the release 1.0 layout into `build/views/` and of the ECO layout into `build/views-eco1/` (`doc/integration.rst`), and `make check-views` compares the timing views with the block. |
| `make eco1` | ECO `eco1` (release 1.1): the patch applied to a copy in `build/eco1/src/`, its synthesis, the change derived from the two netlists, and the ECO on the release's routed database into `build/eco1/11_final.{odb,def,v,gds}` (`doc/eco1.rst`). |
| `make signoff` | Release 2.0 from a clean checkout: its whole flow in `build/r2/` (synthesis of the patched RTL, placement with the spare cells, tree, routing, the timing ECO into `build/r2/eco/` and its second round into `build/r2/eco2/`), then `signoff run signoff/bfw_r2.toml --record`, the floorplan targets with the spares, the project's own scripts, scan shift and BIST with the layout's delays, `check-density`, and the views with `check-views` (`doc/release_2.rst`). The layout stages run at 12 threads whatever THREADS says, since they repeat byte for byte only at one count; THREADS sets the rest. |
| `make r2-port-timing` | The port timing of release 1.1's and 2.0's `func` views side by side (`doc/integration.rst`), from `build/views-eco1/` and `build/views-r2/`. |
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
