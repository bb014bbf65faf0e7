# Brodnica-BFW

Brodnica-BFW is the sounding-based downlink beamforming weight engine of a WiMAX TDD base-station
baseband. During the uplink sounding zone it accumulates the covariance matrix of each of 256
user/band slots from four-antenna channel vectors. After the zone it runs six steps of power
iteration on each matrix from a fixed start vector and stores the result as four complex 16-bit
weights, which the downlink precoder reads by slot. The weights are the dominant eigenvector where
the start vector has a component along it and the eigenvalues are well apart (`doc/spec.rst`,
Power iteration). The block is hardened flat in IHP SG13G2 at 140 MHz as the
level `bfw`, with 14 SRAM macros.

![Release 2.2 layout with the clusters of its used spare cells marked](runs/img/r22.png)

## Status

Release 2.3 is release 2.2 with a gap of 2.1 um between the covariance macros that meet back to
back in release 2.2 (`doc/release_2_3.rst`). Release 2.2's floorplan stacks each covariance column's pairs so
that two macros meet edge to edge at y = 1,325.76 and 1,679.70 um, where the kit's SRAM layout
carries NWell and Metal2 to its outline: the kit's DRC decks find 16 NW.b and 4,136 M2.b markers
along those four lines (`make check-macro-drc-r22`, `runs/r23_eco.rst`). The sign-off tool's DRC
takes the kit's macros as black boxes and passed it. Release 2.3 moves banks 1, 3, 7 and 9 of
`u_cov_store` 2.1 um north by an ECO on release 2.2's routed database and reroutes 733 nets;
no cell is added, removed or resized, and ports, pins, outline, power grid, function and `ID`
(0x42465702) are release 2.2's. It changes the base layers under the four macros, so it misses
release 2.2's ECO targets of no moved cell and 100 rerouted nets, which `signoff/pending` lists.
Release 2.3 is commit `8c9bce5`, whose ECO script is as at `63f55ee`; later commits add run
records and documents only.

Release 2.3's figures come from one build that started empty: `make r23-layout THREADS=12` at
`63f55ee` made release 2.0 again byte for byte, the ECOs of releases 2.1 and 2.2 with their
recorded reports, and release 2.3's ECO (`runs/r23_eco.rst`). On that layout the steps of `make
signoff` ran one by one at `8c9bce5`, the own steps beside the tool (`runs/r23_signoff_1.rst`):
`signoff run signoff/bfw_r23.toml --record` gave `SIGNOFF OPEN bfw_r23: 28 passed; open: frozen,
goals`, whose open items are the rows of `signoff/pending`, with `lock` passing against the
locked release. The macro-edge DRC check, the own scripts, scan shift and BIST with the layout's
delays at the slow and fast corners, `check-density`, and the views with `check-views` passed;
the floorplan check failed on the moved macros and the narrower channels, as listed. Release 2.3
is not signed off: with open items `SIGNOFF PASS` cannot be given, and `make release-r23` was not
run. Release 2.2's layout has the DRC faults, so release 2.3 replaces it.

| Target | Specification | Release 2.3 | Release 2.2 (`1df66aa`) | State |
|---|---|---|---|---|
| Setup slack, slow corner, every mode | 0 ns or more | +0.067 ns (a macro read path of bank 0, which did not move) | +0.070 ns | met |
| Hold slack, every corner and mode | 0 ns or more | +0.042 ns (`func`, fast) | +0.042 ns (`func`, fast) | met |
| Slew, capacitance, fanout | Liberty's and 8 | no pin over | no pin over | met |
| Clock slew | 150 ps at the typical corner | 71.5 ps worst | 71.5 ps worst | met |
| LVS, routing, antenna | clean | clean, no spare diode needed | clean | met |
| DRC | no marker | 0 by the tool, which does not look inside the kit's macros; 0 by the kit's decks along every macro edge (`make check-macro-drc-r23`) | 0 by the tool; 16 NW.b and 4,136 M2.b markers where two macros meet (`make check-macro-drc-r22`) | met |
| Vector interval at full rate | 5 cycles or fewer | 4.992 cycles (bench `workload`, the same RTL) | 4.992 cycles (bench `workload`) | met |
| Last vector to all weights valid | 22,400 cycles (160 us) or fewer | 15,573 cycles (bench `workload`) | 15,573 cycles (bench `workload`) | met |
| Iterate phase for 256 slots | 16,000 cycles or fewer | 15,551 cycles (unit test `tb_pi_engine`, whose RTL releases 2.1 to 2.3 do not change) | 15,551 cycles (unit test `tb_pi_engine`, whose RTL releases 2.1 and 2.2 do not change) | met |
| clk_core skew over every sink | 0.6 ns or less | 0.595 ns slow, 0.359 typical, 0.227 fast | 0.595 ns slow, 0.359 typical, 0.227 fast | met, 5 ps under at the slow corner |
| clk_core insertion delay | 3.0 ns or less | 2.778 ns | 2.778 ns | met |
| Macro clock pins ahead of the register mean | 0.2 ns or less | 0.173 ns | 0.174 ns | met |
| Die area | 5,455,400 um2 or less | 5,455,335 um2 | 5,455,335 um2 | met |
| Utilization of the final layout | 48% or less | 47.95%, the same cells | 47.95%, the same cells | met |
| Static IR drop per rail | 1.6% at the workload's power (2% at 1.25 times) | 0.462% worst rail (VDD and VSS) at 100.4 mW | 0.462% worst rail (VSS) at 100.4 mW | met |
| Supply electromigration at 1.25 times | under 50% of each DC limit | 21.3% worst wire (Metal1), 7.0% worst via (TopVia2) | 21.3% worst wire (Metal1), 7.0% worst via (TopVia2) | met |
| Clock trunk current, C x V x f at 1.32 V and 140 MHz | double width, under 50% of each DC limit | every wire at double width, 8.7% worst (one Via1 cut) | every wire at double width, 8.7% worst (one Via1 cut) | met |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no pair closer | no pair closer | met |
| Scan shift, four-state, BIST on the final netlist | every chain, no unknown control output, BIST passes | 8,022 scan flops on 8 chains of 1,002 to 1,003; four-state run from an unknown start on the netlist: every control output known, `ID` reads 0x42465702; scan shift and BIST with the layout's delays pass at the slow and fast corners | 8,022 scan flops on 8 chains of 1,002 to 1,003; four-state run from an unknown start on the netlist: every control output known, `ID` reads 0x42465702; scan shift and BIST with the layout's delays pass at the slow and fast corners | met |
| Synthesized cells | 64,000 or fewer (planned about 32,000) | 56,248 in the reference synthesis of the patched RTL, as release 2.2; the layout keeps release 2.0's netlist | 56,248 in the reference synthesis of the patched RTL; the layout keeps release 2.0's netlist | met, over plan |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.6% and 98.95%; 30 of 30 and 16 of 20 | 99.6% and 98.95%; 30 of 30 and 16 of 20 | met |
| ECO size | no cell added, removed, resized or moved; 100 nets rerouted or fewer since release 2.0 (`signoff/bfw_r22.toml`, kept by `signoff/bfw_r23.toml`) | 0 cells added, removed or resized; 4 macros moved; 801 nets since release 2.0 | 0 cells; 40 nets since release 2.0; 11 spare cells connected, 1 of them by release 2.2 | missed: 4 moved macros and 801 nets, the gap's cost (`signoff/pending`) |
| Spare cells | a change of eco1's size near the units, every register near a cluster | 1,189 of 1,200 left, as release 2.2; within 200 um of the units 35 `clk_core` and 20 `pclk` flops, 254 gates, 29 delay cells and 58 diodes against 33, 16, 200, 6 and 4; every register within 494 um (limit 500) | 1,189 of 1,200 left; within 200 um of the units 35 `clk_core` and 20 `pclk` flops, 254 gates, 29 delay cells and 58 diodes against 33, 16, 200, 6 and 4; every register within 494 um (limit 500) | met |
| Setup at global route | -0.10 ns or better | release 2.0's (-0.020 ns) | release 2.0's (-0.020 ns) | met |
| Post-route timing ECO | 250 cell changes or fewer | release 2.0's (354 cell changes, 706 nets, in two rounds) | release 2.0's (354 cell changes, 706 nets, in two rounds) | missed after three attempts |

The reference synthesis is what the equivalence check compares the ECO's netlist with. Its count
moves by thousands of cells with small changes of the RTL, because technology mapping runs once
over the flattened block: release 2.0's RTL gave 56,434 cells, release 2.1's 59,840 and release
2.2's 56,248.

### Release 2.2

Release 2.2 is commit `1df66aa`: release 2.1 with one more repair of its function, made by a
metal-only ECO on release 2.1's layout (`doc/release_2_2.rst`): after a core reset, `ch_ready`
and `CFG_VALID` wait for a configuration that the APB side loaded after the release. One `make
signoff THREADS=12` at `1df66aa` in the development build gave `SIGNOFF PASS bfw_r22: 30 passed`
with every own step (`runs/r22_signoff_1.rst`), and `make release-r22` `SIGNOFF PASS bfw_r22: 31
passed` (`runs/release_2_2.rst`). Neither looked inside the kit's macros, and its layout breaks
NW.b and M2.b where two covariance macros meet (`make check-macro-drc-r22`). Release 2.3's build
makes its layout on the way.

### Release 2.1

Release 2.1 is commit `7a0001f`: release 2.0 with two repairs of its function, made by a
metal-only ECO on release 2.0's spare cells (`doc/release_2_1.rst`). An end command written 0 to 2
cycles before a core reset no longer ends the first zone after the reset, and `BIST_BUSY` no
longer reads 0 in the first cycle of a BIST run. One `make signoff THREADS=12` at `0031075`, on a
build that started empty, built release 2.0 again byte for byte, made the ECO and gave `SIGNOFF
PASS bfw_r21: 30 passed` with every own step, the views on a second run with the views script of
`7a0001f` (`runs/r21_signoff_1.rst`), and `make release-r21` gave `SIGNOFF PASS bfw_r21: 31
passed` (`runs/release_2_1.rst`). Release 2.3's build makes its layout, and its ECO script
`eco/r21/eco.py` stays in the build.

### Release 2.0

Release 2.0 is commit `a2bb9ba`: a new base of the block with release 1.1's function, rebuilt from
synthesis with 1,200 spare cells in 69 clusters for metal-only ECOs, inside release 1.0's outline,
pins, macro places and power grid (`doc/release_2.rst`, `doc/spares.rst`). It was signed off by
one `make signoff THREADS=12` from a clean checkout of `a2bb9ba` (`runs/r2_signoff_1.rst`,
`SIGNOFF PASS bfw_r2: 30 passed`) and its release run (`runs/release_2_0.rst`, 31 passed). At
this commit `make signoff-r2` signs it off again; release 2.3's build makes its layout.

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

### Releases 1.0 and 1.1, and the scripts that release 2.3 does not need

Releases 1.0 (`a51b2a0`, `runs/release_1.rst`) and 1.1 (`c318048`, `runs/release_1_1.rst`) were
signed off from clean checkouts of those commits. Release 1.1 adds the read-only register
`WGT_COUNT` at 0x018 and version 2 in `ID`, built as ECO `eco1` on the routed layout of release 1.0
(`doc/eco1.rst`, `runs/signoff_8.rst`: `SIGNOFF PASS bfw_eco1: 30 passed` and `SIGNOFF PASS bfw:
28 passed`). Release 2.2 keeps `eco1`'s RTL and testbench patches, `eco/eco1/rtl.patch` and
`eco/eco1/tb.patch`, and its unit tests (`make unit-r22`). These files stay in the tree but
neither `make`, `make signoff` nor `make ci` runs them:

| Files | What they make | Commit at which they run |
|---|---|---|
| `eco/eco1/derive.py`, `eco/eco1/read_patch.sv`, `eco/eco1/eco.py`, the `eco1` rules of `eco/eco1/eco1.mk`, `signoff/bfw_eco1.toml` (its lock runs in CI) | Release 1.1's ECO on release 1.0's layout, and its sign-off | `c318048` (`make signoff`), and `84af7c2` (`make eco eco1`, byte for byte as at `c318048`) |
| Release 1.0's flow after its power grid (`make eco`, `make signoff-1x`, `signoff/bfw.toml`) | Release 1.0's layout and timing ECO, and its sign-off | `a51b2a0` (`make signoff`), `c318048`, and `84af7c2` as above |
| `make signoff-r2`, `signoff/bfw_r2.toml` | Release 2.0's sign-off | `a2bb9ba` (`make signoff`) |
| `make signoff-r22`, `make release-r22`, `make r22-paths`, `make r22-port-timing`, `signoff/bfw_r22.toml` | Release 2.2's sign-off, its release run, the timing of its rewired paths and its port timing table | `1df66aa` (`make signoff`, `make release-r22`), `cdb11ab` (`make r22-paths`); release 2.3's build makes release 2.2's layout on the way, and release 2.2's RTL, testbench and function checks are release 2.3's |
| `make signoff-r21`, `make release-r21`, `make signoff-function-r21`, `make bench-r21`, `make bench-r21-lanes3`, `make bench-r21-before`, `make unit-r21`, `make r21-port-timing`, `signoff/bfw_r21.toml` (its lock runs in CI) | Release 2.1's sign-off, its release run, its testbench runs and port timing table | `0031075` (`make signoff`), `7a0001f` (views, `make release-r21`) |

Release 1.0's power-grid stage stays in the build: the floorplan check compares macro places,
die and core with it. At `84af7c2` a clean checkout rebuilt both layouts of release 1.x with `make
eco eco1` (7,527 s), every stage database, DEF and netlist byte for byte as recorded in
`runs/signoff_8.rst`, the GDS files apart from their header dates. Brought to `d5de96b`, whose
tree-stage script gained a step that only release 2.0 turns on, the same checkout ran release
1.0's tree stage again and got the same database byte for byte. Two sign-off scripts changed later
for spare cells' unconnected outputs (`ce51cd5`, `78f382b`); with them, release 1.1's 28 view
files came out byte for byte as before, and scan shift and BIST with SDF passed again on release
1.1's layout, both in the development build. Nothing of release 1.x has run since.

Open items:

- Release 2.3 misses release 2.2's ECO targets, which `signoff/bfw_r23.toml` keeps: 4 macros moved
  (placement and base layers of `frozen`, `cells_moved` 4 against 0) and 801 nets rerouted since
  release 2.0 against 100. The floorplan check finds the two upper pin channels of each covariance
  column 77.9 um wide against the plan's 80 um, and the same 4 macros away from release 1.0's
  places. Each is a row of `signoff/pending`; none can be met while the gap stands, since the
  macros that met must move and take their nets with them.
- The sign-off tool's DRC does not look inside the kit's macros, so it passes release 2.2's layout
  with its NW.b and M2.b faults. That is the `tool:` row of `signoff/pending`; `make
  check-macro-drc-r23` runs the kit's decks along every macro edge in its stead, and reads only
  3 um on either side of an edge. The weight macro's own layout has 4 `metal1_pin_Offgrid` markers
  on each short edge, which the check lists and does not count.
- Release 2.0's floorplan script (`flow/macros.py`) still stacks the macros back to back; release
  2.3 opens the gap by ECO, since changing the script would change release 2.0's layout.
- The post-route timing ECO of release 2.0, which releases 2.1 to 2.3 keep, makes 354 cell changes
  against the target of 250, after three closure attempts aimed at setup (Booth multipliers, a
  tighter leaf balance, and buffering in the global-route repair, which met the global-route
  target). The remaining size is slew repair at the macro inputs' hold delay cells, and a
  pre-route slew target at those pins would be the next attempt.
- The skew is 0.595 ns at the slow corner against the 0.6 ns limit, and release 2.0's tree stage
  takes 13 minutes against 9 for release 1.0.
- Release 2.1's ECO script's spare-diode repair has not met a violation: its first route left
  none (`runs/r21_eco.rst`). Its report parser was mended after the failed first attempt and has
  read only the empty report since. Release 2.2's script has no diode repair and stops on an
  antenna violation; its route left none. Release 2.3's script repairs with spare diodes; its
  trial on release 2.0's routed database used one, and its run on release 2.2's database none.
- Releases 2.1 to 2.3 keep `ID` at 0x42465702, so software cannot tell them from release 2.0.
- Release 2.2 was signed off in the development build. Release 2.3's build, which started empty,
  made release 2.2's layout again with the same ECO report and final-stage figures, but release
  2.2 was not signed off again there.
- `cfg_after_reset` runs at one seed and does not check `CFG_VALID`'s new timing, a `CFG` write
  after the release but before `ch_ready` rises, or `presetn` held with the core reset. It checks
  the new `ACC_SHIFT` through the saturation count, not the covariances.
- The flow's known weakness, as in release 1.0: setup reads worse at global route than on the
  sign-off extraction by a margin that changes from run to run, so the post-route ECO stays.
- Each ECO stage takes 33 to 41 minutes (2,315 s for release 2.1 and 2,361 s for 2.2 in their
  own runs, 2,009 s, 1,963 s and 2,462 s for 2.1, 2.2 and 2.3 in release 2.3's), most of it the
  detailed router's passes over the whole block.
- The GDS and the extractions that release 2.0's timing ECO rounds read are remade by file date,
  and the extraction carries its date, so a `build/` kept from an earlier checkout reruns those
  rounds once, about 37 minutes, with the same databases (`runs/r22_eco.rst`). A clean checkout is
  not affected.
- Four control mutants survive and cannot be seen at the ports (`runs/eco1_2.rst`).
- The `rtl` check rests on random cycles for 9 of 31,026 compare points in release 2.2 (multiplier
  products), and leaves out 128 outputs, among them `wgt_rsp_data`, that are unknown in the RTL's
  random cycles.
- Unchecked by the tool and the own scripts: the tool's DRC does not check density (measured by
  `make check-density`, `doc/integration.rst`), the drop at 1.25 times is scaled from the workload's
  power and not solved, and the SRAMs are black boxes in LVS and in the tool's DRC (the own
  macro-edge check reads 3 um of them at each edge).

`signoff/pending` holds the release 2.3 rows above.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the port timing table's test on damaged views, unit tests of the release and of the count logic on release 2.2's RTL, the sign-off tool's lock against every configuration, design, bench, coverage and mutants of release 2.2's patched design, release 2.2's new test on release 2.1's RTL (it must fail), release 2.0's synthesis and placement with its spare cells, the floorplan and spare check with its planted faults, the early sign-off run of release 2.0, and the macro-edge DRC check on two macros back to back and 2.1 um apart (it must fail, then pass). `.ci/run` in a fresh clone of `8c9bce5` with an empty `HOME` passed in 22 minutes. |
| `make place` | Synthesis, floorplan, macros, pins, scan replacement, power grid and placement into `build/flow/`. |
| `make bench` | Every testbench run on the RTL with Verilator (`LANES=3` for the three-lane build). |
| `make test-bist-fault` | BIST on macro models with a fault in each of the 14 macros. |
| `make eco` | The routed layout, the sign-off tool's parasitics of it, and the timing ECO into `build/flow/eco/`, the delivered layout. |
| `make views` | The hand-off views of the release 1.0 layout into `build/views/` and of the ECO layout into `build/views-eco1/` (`doc/integration.rst`), and `make check-views` compares the timing views with the block. |
| `make eco1` | ECO `eco1` (release 1.1): the patch applied to a copy in `build/eco1/src/`, its synthesis, the change derived from the two netlists, and the ECO on the release's routed database into `build/eco1/11_final.{odb,def,v,gds}` (`doc/eco1.rst`). |
| `make` | Release 2.3's layout: release 2.0's flow in `build/r2/`, release 2.1's metal-only ECO into `build/r21/eco/`, release 2.2's into `build/r22/eco/` and release 2.3's macro gap into `build/r23/eco/11_final.{odb,def,v,gds}` (`make r23-layout`; `make r22-layout` stops at release 2.2). |
| `make signoff` | Release 2.3 from a clean checkout: release 2.0's whole flow in `build/r2/` (synthesis of the patched RTL, placement with the spare cells, tree, routing, the timing ECO into `build/r2/eco/` and its second round into `build/r2/eco2/`), the ECOs of releases 2.1, 2.2 and 2.3, then `signoff run signoff/bfw_r23.toml --record`, the kit's DRC decks along the macro edges, the floorplan targets with the used spares, the project's own scripts, scan shift and BIST with the layout's delays, `check-density`, and the views with `check-views` into `build/views-r23/` (`doc/release_2_3.rst`). The layout stages run at 12 threads whatever THREADS says, since they repeat byte for byte only at one count; THREADS sets the rest. |
| `make release-r23` | `signoff run signoff/bfw_r23.toml --release` on the same build, after `make signoff`. |
| `make r23-own-STEP` | One own step of release 2.3's sign-off (`macro_drc`, `floorplan`, `checks`, `sdf`, `density`, `views`), each writing `build/signoff/r23-STEP.status`, so that steps can run beside the tool once its parasitics and currents are there. |
| `make check-macro-drc-r23`, `make check-macro-drc-r22` | The kit's DRC decks (`ihp-sg13g2.drc` and `sg13g2_maximal.drc`) on windows cut out of release 2.3's or 2.2's GDS along every macro edge, where the sign-off tool's DRC does not look (`doc/signoff_scripts.rst`, Macro edges); `make check-macro-drc MACRO_DRC_GDS=FILE` for another GDS, and `make check-macro-drc-bad` holds the check to two macros built back to back. |
| `make r22-src`, `make r22-synth` | Release 2.2's patched RTL and testbench in `build/r22/src/`, and its synthesis, the reference of the ECO's equivalence check (`make r21-src`, `make r21-synth` for release 2.1). |
| `make bench-r22`, `make bench-r22-lanes3`, `make bench-r22-before`, `make unit-r22` | The patched testbench on release 2.2's RTL (its new test alone at three lanes), the new test on release 2.1's RTL, which must fail, and the count logic's unit tests. |
| `make signoff-r2` | Release 2.0: the same steps on `build/r2/eco2/` with `signoff/bfw_r2.toml`, views into `build/views-r2/`. |
| `make r2-port-timing` | The port timing of release 1.1's and 2.0's `func` views side by side (`doc/integration.rst`), from `build/views-eco1/` and `build/views-r2/`. |
| `make release-r2` | `signoff run signoff/bfw_r2.toml --release` on the same build, after `make signoff-r2`. |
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
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 (the own scan, four-state and BIST runs), KLayout and Python 3.11 with pytest and numpy, and in `$PYTHON_EXE` a Python with the
`klayout` module, which runs the kit's `run_drc.py` for the macro-edge check. The IHP
SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan, clock tree, flow, integration notes, own scripts, design review, ECO eco1, release 2.0 and its spare cells, releases 2.1 to 2.3 |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and its tests |
| `tb/` | Self-checking top-level testbench |
| `eco/` | Each ECO on the released layout: its RTL and testbench patches, the derivation of its netlist change and the script on the routed database |
| `tests/` | Unit testbenches, those of each ECO included, generated test cases and their generators |
| `constraints/` | One SDC per mode |
| `flow/` | OpenROAD and Yosys stages under make |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
