# bir_slice: back-invalidate routing and hazard slice

`bir_slice` is one of the four back-invalidate routing and hazard slices of a
CXL 3 memory-pooling switch (8 host ports, 8 pooled Type 3 device ports,
x16 at 64 GT/s). For the quarter of the cache lines that it owns, it orders
BISnp from the devices against the hosts' in-flight M2S requests, routes each
BISnp to the host that owns its logical device and each BIRsp back to its
device, over 16 credit-based 80-bit header links, 8 hazard banks of two
256 x 64 SRAM ways each, and an AHB-Lite register slave on an asynchronous
fabric clock. It is built flat in ASAP7 at 1.0 GHz in two revisions, `base`
and `blk` (block back-invalidates), which share one outline and pin placement.

![Routed base revision, run R23 (R17's route with the slew ECO's 244 buffers routed again, then the Vt-swap ECO)](runs/img/r23_final.jpg)

![Routed blk revision, run R16 (detailed route without markers)](runs/img/r16_blk_route_detail.jpg)

## Targets and results

The table gives each target of the specification against the latest
measurement. Status is plain: **met**, **missed**, or **not run**.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, placed | 1.0 ns (WNS >= -50 ps at placement) | base WNS +5.6 ps, blk +3.3 ps, TNS 0 (frozen RTL, new outline) | P07, P08, RTL 5cb9c17, flow 7962c64 | met |
| Core clock at SS, after the clock tree | 1.0 ns | base setup WNS +10.8 ps (TNS 0) on placement estimates, hold -62.5 ps at FF before its repair at the global route; blk (C09): -7.7 ps | R17 (base, flow of 1b1b967), C09 (blk) | met on base |
| Clock skew after the tree, core clock | port registers within sign-off's rule (5% of the period, 50 ps) | base on estimates: registers 364.1 to 546.0 ps at SS (181.9 ps), port registers -26.5 to +47.6 ps from the mean; the balancing still leaves more branches beyond its tolerance after each pass (19, 51, 110, 162) | R17 | met on estimates; judged on routed wires below |
| Core clock at SS, global route | 1.0 ns | on the current flow (slew margin, split rounds, trim that drops its unloaded buffers): base setup WNS +10.1 ps (TNS 0), hold at FF +4.4 ps with 6,685 hold buffers (1,585 hold endpoints before repair) (R25; the trim fix leaves base unchanged); blk setup -61.7 ps (TNS -685.3 ps), hold -1.8 ps with 9,281 hold buffers (1,623 endpoints): the setup repair reached -16.1 ps and the 44 split buffers after it cost 45.6 ps (R26). R17's base: +10.0 ps, hold +1.8 ps | R25 (flow of 4e92bff), R26 (blk, flow of e4a71c9), RTL 5cb9c17, R17 | met on base; blk missed |
| Clock skew on routed wires, core clock | port registers within sign-off's rule (5% of the period, 50 ps); 40 ps on the global route | base, routed and extracted (sign-off): port registers within 33.3 ps of the mean at SS (0 of 2,540 over), 23.4 at TT, 20.9 at FF; on the global route after the trim: -26.4 to +26.9 ps. blk, global route on the current flow: -30.6 to +44.4 ps (R26, over the 40 ps aim); blk's routed tree (R16, flow before R17): up to 145.5 ps | R23 (base, sign-off), R17 (base global route), R26 (blk, global route), R16 (blk, sign-off) | met on base; blk not yet routed on this flow |
| SRAM clock on its bank's branch, early | lead on the bank's registers | base: every SRAM ahead of its bank, by 7.1 to 48.3 ps on the final database; blk on R17's global route: 24.0 to 53.8 ps ahead | R17 (`make check_clocks`, global route) | met on base; blk met at the global route |
| Lookups per cycle, workload | >= 4.0 | 4.224 on the RTL; 4.22 on the final netlist of R17 (retry share 0.00194) | `make bench`, 8886f85; sign-off gatesim, full sign-off run on R17 | met |
| Go or hold answer latency | <= 8 cycles | 8 | `make bench`, 8886f85 | met (RTL) |
| Testbench runs on RTL | all pass | 12 of 12 on base and on blk | `make bench`, 5cb9c17 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | base: 27 of 30 and 19 of 20 in the full run on R17; blk: 26 of 30 and 19 of 20 with the current bench (21 of 30 in the full run on R16, before the Blk cases); its four survivors change nothing that the interface specifies at the ports (verification document) | full sign-off run on R17 (base); `signoff run --only mutants` on the bench of 48bad39 (blk) | met on both |
| Coverage | listed misses | 99.9% of lines, 98.7% of branches | full sign-off run on R17 | met (5 points listed in the verification document) |
| Cells, base | about 48,000 | 94,048 synthesized | P07, 5cb9c17 | missed (sizing kept at 8 banks, see specification section 4) |
| Cells, blk | about 52,000 | 101,506 synthesized | P08, 5cb9c17 | missed (as base) |
| Clock trees, blk | as base | final database of R16: registers 366.4 to 664.0 ps at SS (297.6 ps), port registers up to 152.0 ps from the mean, bank 2's SRAMs 66 and 69 ps after their bank (`make check_clocks`) | R16 | missed |
| SRAM macros | 16 | 16 | P05 | met |
| Utilization, base | 44% | 43.7% at the floorplan, 52.8% on the final database (repeaters, repair and hold buffers) | R17 (`make check_floorplan`) | met at the floorplan |
| Utilization, blk | about 48% | 46.6% at the floorplan, 51.3% placed | C09 (`make check_floorplan`) | met |
| Outline | 44% utilization at 1.5:1 on the base netlist of the frozen RTL | die 251.856 x 168.750 um (42,500.7 um2) from 12,887.4 um2 of standard cells in 94,048 cells (`make outline`); R08 and before were built on 250.722 x 167.940 um | synthesis of commit 5cb9c17's RTL with the flow of 7962c64 | set; P07 and P08 are placed on it |
| SLVT share | <= 28% of cells | base: 15.4% of the 278,405 cells of R20's final database (fill included); blk: 19.1% of placed cells (C09) | `make check_floorplan`, R17 and C09 | met |
| Keep-out, pin sides, macro orientation, chains, layers | floorplan targets; the keep-out free of the block's metal on M1 to M7 | all pass on R17's final database: no shape of the 107,868 routed nets in the keep-out or its halo, 2,824 pins on their sides, 16 chains (longest 1,131), placed utilization 52.8%; rails: at most 10.8 um between via stacks (`make check_rails`) | `make check_floorplan`, `make check_rails`, R17 final database | met |
| Routing overflow at global route | 0 | base 0 (R25), blk 0 (R26) on every incremental route of the stage; R17: base 0 (M2 62.3%, M3 53.3%), blk 0 (M2 65.5%), with 0.4/0.3/0.2/0.1 withheld on M2/M3/M4/M5-M7 | R25, R26, R17 | met |
| Scan shift through every chain | all chains at their length | 16 of 16 chains on the final netlist of R17's base (1,331 shift cycles, 267 s) | `make scan_shift`, R17 base | met |
| No unknown control output after reset | none | none on the final netlist of R17's base | `make reset_sim`, R17 base | met |
| SRAM power | at least 3 mW each with the limits' top-up | 2.83 to 2.85 mW each from Liberty on the workload (power/instances.tsv), 3.03 to 3.05 mW with the 0.2 mW top-up | sign-off power, full run on R08, c2f4262 | met |
| Static IR drop | <= 3% per rail | base: VSS 2.31% (16.2 mV at a leaf clock buffer, 119.6, 102.6 um), VDD 1.79% (12.5 mV), on the grid with channel straps; blk (R16, grid before the straps): VSS 3.69% | full sign-off run on R23 (base), R16 (blk) | met on base; blk not yet routed on the new grid |
| Detailed routing, ECO, GDS | no DRC marker | base: R17's route (no marker after 8 passes, 1 h 47 min at 12 threads, 42.4 GB), then the slew ECO's full route (R23: 244 buffers, no marker after 8 passes in 1 h 45 min, 43.2 GB) and the Vt-swap ECO, which changes no wire; sign-off's routing, drc and lvs pass on R23. Routing only the slew ECO's changed nets (R21) kept 1,378 markers after two passes and was stopped. blk (R16): no marker after 9 passes in 3 h 32 min, 43.6 GB. On the current flow: base's route of R25's global route, no marker after 8 passes in 3 h 37 min at 41.4 GB (R26), and its slew ECO's full route was ended by the session's stop; blk's route of R25's global route stopped at its start on two clock-trim buffers without loads (DRT-0222, R26), fixed in the trim and now tested at the end of the global route (`make check_lone_pins`) | R23, R22 and R21 (`runs/r21_eco_split.rst`), R17, R16, R26 | met on both revisions on their last routed databases (R21 stopped); not yet on the current flow |
| Core clock at SS and hold at FF, routed and extracted | 1.0 ns, no negative slack in any mode or corner | base: setup +5.7 ps at SS, +163.5 at TT, +224.7 at FF; hold +2.4 ps at FF, +14.9 at TT, +22.2 at SS, met in both modes (slew ECO, then 468 cells swapped to SLVT); blk (R16, flow before R17): setup -94.0 ps, hold -114.0 ps at FF | full sign-off run on R23 (base, flow of ab38710), R16 (blk) | met on base; blk missed |
| Slew and capacitance, routed | Liberty's and the SDC's limits | base: 0 pins over the 320 ps slew limit in both modes at every corner (worst 313.9 ps at SS, a scan input of bank 0; 294.7 at FF; 280.8 at TT), no capacitance miss; clock slew at TT 59.98 ps at worst (60 ps rule, 0 of 17,037 clock pins over). R20 had 12 pins over, and R22 (30 buffers within 2.5% of the limit) 55 in the flow's view after its route; blk (R16): 434 pins at SS. At the global route the current flow repairs to 272 ps and splits what the repair leaves (R25: no pin over 320 ps on either revision at the end of the stage; blk's repairs alone left 20, up to 470.7 ps, on detoured nets, R24). That margin did not hold through base's detailed route: 83 pins over 312 ps and 451 over 285 ps in the flow's extraction, where long nets' slew came out 1.31 times the global route's estimate on average and up to 1.67 times (R26), so the slew ECO acted (221 buffers) | full sign-off run on R23 (base); R20, R22; R16 (blk); R24, R25 (global route); R26 (base, routed) | met on base's hand-off (clock slew with 0.02 ps to spare); blk missed on its last routed database (R16); not met on the current flow's route before its ECO |
| Final netlist against the RTL (sign-off rtl) | every output, register and SRAM input equal | every item passes on the final netlist of R17; equiv, structure and gatesim pass too | full sign-off run on R17 | met |
| Outline and pins of both revisions | identical | `make compare_revisions` on the final databases of R17 (base) and R16 (blk): REVISIONS MATCH (2,826 pins with 2,985 shapes, 16 macros, one blockage and seven obstructions each, 0 differences); its failing case (one pin moved by a track) fails as it must | R17, CI | met |
| Sign-off (`signoff run`) | SIGNOFF PASS on both revisions | base, full run on R23 (second run, `-j 12`, 2,408 s, 11.7 GB): **SIGNOFF PASS**, 29 checks passed, 5 not applicable. Its first run (2,628 s, 11.4 GB) had failed only electrical, on a pending row that no longer matched a failure, which was then removed. blk, full run on R16: **SIGNOFF FAIL** on the flow before R17. Figures in `runs/r21_eco_split.rst` and `signoff/pending`; `runs/signoff.csv` holds R20's and R16's | full sign-off runs on R23 (base) and R16 (blk) | base signed off; blk not signed off |

Base is **signed off** (SIGNOFF PASS, R23). blk is **not signed off**.
`signoff/pending` lists every open item with its reason.

## What is closed and what is open

Closed:

- Specification (`doc/`): interface, microarchitecture, registers, floorplan
  (with the clock trees), model, verification, netlist checks, design review
  of both review rounds.
- Murphi models of the message protocol and the bank pipeline (`make model`,
  25 configurations, about 15 minutes, outside CI).
- SAT proof that the line hash is one to one at 7 to 10 banks
  (`make prove-hash`), with a broken hash kept as a failing case.
- RTL of both revisions: 16 links, 8 banks, 16 SRAMs, crossbars, egress,
  registers, and in `blk` the split and merge of Blk forms.
- Self-checking testbench and reference model: 12 runs, all passing on both
  revisions; mutants and coverage at their bars.
- Flow through detailed placement (placed timing met) and clock trees with
  the project's branch balancing and SRAM clock buffers.
- The first full pass of base: scan, clock trees, global and detailed
  routing, fill, GDS and one full sign-off run in both modes at SS, TT and
  FF (R08: SIGNOFF OPEN, every miss in `signoff/pending`).
- The project's checks, each with a failing case: floorplan
  (`make check_floorplan`), clock trees (`make check_clocks`), scan shift
  (`make scan_shift`) and reset (`make reset_sim`).

Also closed since the first full pass:

- Sign-off's rtl check on a netlist of the frozen RTL (L01), with the
  synthesis that keeps one register per array word and bit.
- The monitor's keep-out is free of the block's metal (obstructions on M1
  to M7 with a 0.5 um halo), and `make check_floorplan` finds any cell, pin,
  strap or routed wire inside it, with a failing case.
- The power grid with a two-row SRAM halo and M5 straps every 10.8 um
  (pitch derived from R08's VDD drop); `make check_rails` passes on both
  revisions' grids.
- Hand-off views (`make views`), the integration notes on the frozen
  outline, the revision note (Revisions document) and the comparison of the
  two revisions' layouts (`make compare_revisions`, in CI with its failing
  case).
- The detailed route of base on the new grid ends with no marker (R15:
  8 passes, 2 h 44 min at 12 threads, 42.9 GB), and sign-off's routing,
  drc and lvs pass on it, as do rtl, equiv, structure and gatesim on its
  final netlist.
- The global route converges without overflow in 5 to 8 minutes (R14,
  R15), and setup is met at the global route (+9.9 ps, R15).

- blk is routed to the end as well (R16: no marker after 9 passes, 3 h
  32 min, 43.6 GB), its final database passes the floorplan, rail, scan
  shift and reset checks, its views are written, and its outline, pins,
  macros and keep-out match base's exactly (`make compare_revisions` on
  both final databases).
- The project's checks pass on R20's final base database and netlist: `check_floorplan`, `check_clocks`, `check_rails`, `scan_shift` and `reset_sim`.
  Base's hand-off views are written from R20's final database.

- Base's clock trees hold on routed wires (R17): register leaves with
  repeaters, trunks without a spacing rule, and the port-register trim on
  the global route, with every round routed in full. Sign-off's clocks
  check passes every item, hold is met in both modes at every corner, and
  the static drop is within 3% on both rails with the channel straps. The
  detailed route ends with no marker in 1 h 47 min.
- blk's mutant check passes with the Blk bench cases (26 of 30, 19 of 20).

- Base's data slew is within the limit in both modes at every corner
  (R23): the slew ECO buffers every net of 16 loads or more over 220 ps
  and every other net over 285 ps, from the drift that R22's full route
  showed, and routes the block again; `make test_eco_split` is its
  failing case, seen to fail.
- Base meets setup and hold in both modes at every corner after sign-off's
  extraction (R20): R17's route with the Vt-swap ECO, 528 cells swapped to
  SLVT and no wire changed. Hold is repaired on the global route's
  parasitics from now on (blk's stage ends with hold met, probe R18p).

Open, in the order they will be worked:

1. Base is signed off (R23, on the flow before the global route's slew
   margin and split rounds), but hold at FF (+2.4 ps) and clock slew at
   TT (59.98 ps against 60) have little margin. The project's checks pass
   on R23's final database, and the views are written from it. On the
   current flow base's detailed route ends with no marker (R26, 3 h
   37 min, 41.4 GB), but the global route's 272 ps margin did not keep
   the long nets under the limit after it (83 pins over 312 ps), so the
   slew ECO's full route is needed again; it was ended by the session's
   stop, and base has not been signed off on the current flow. R23
   remains its signed-off database.
2. blk on the current flow: built to its global route (R26: setup
   -61.7 ps, hold -1.8 ps, 9,281 hold buffers, port registers
   -30.6/+44.4 ps at SS). The detailed route of R25's global route
   stopped at its start on two clock-trim buffers without loads
   (DRT-0222); the trim now drops them and the stage fails on any net
   with a single pin (commit e4a71c9). R26's split buffers cost 45.6 ps
   of setup after the setup repair. 12 of its clock nets run over three
   times their HPWL: trunks that join tree buffers 36 um apart across
   bank 3's SRAM pair detour 50 um south on M4 and M5. Its routed
   database and sign-off are still R16's.
3. Hold buffers: 6,220 on base (R17) and 9,277 on blk (R18p): the misses
   before repair are local skew of up to 115 ps at FF, so each endpoint
   takes a chain; a repair on the routed clocks did not bring the count
   down.
4. Size: 94,048 synthesized cells against the plan's 48,000 (the receive
   links and banks are about twice their plan, Microarchitecture document).
5. `make signoff` has not run end to end, and no release is tagged. On
   the flow of R23 each revision took two detailed routes (about 1 h
   45 min each on base, 43 GB, one at a time), so the release run was
   longer than seven hours on one machine. R24 and R25 move the slew
   repair to the global route so that the slew ECO routes nothing on a
   clean route, but base's route on that flow still needed the slew ECO
   (R26), and its first detailed route alone took 3 h 37 min. The time of
   a release on the current flow is not measured.

## RTL freeze

The RTL is frozen at commit 5cb9c17, the last change under `rtl/`. The
first full sign-off run (R08) called for no RTL change: its rtl-check
misses come from how synthesis named the registers of unpacked arrays,
which the synthesis script now fixes, and its other misses are in the
layout. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Coverage runs in CI
(`make ci`) from the freeze on.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
SymbiYosys or Yosys `sat`, Icarus Verilog 13 and KLayout for the netlist checks and the GDS, and, outside CI, `rumur` (Debian package) for
the models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | sign-off lock, design, bench, mutants and coverage; flow through global placement; early sign-off on the placed database; floorplan, rail and single-pin checks and the failing cases of each and of the revision comparison; hash proofs. The steps run side by side, each into `build/ci/STEP.log`, and the log of a failed step is printed at the end |
| `make bench` | every testbench run on both revisions |
| `make place VARIANT=base` | synthesis through detailed placement into `build/flow/base` |
| `make cts` (clock trees with leaf repeaters, balancing, scan order, repair), `make scan_hold`, `make route_global` (clock nets on M4 to M7, port-register trim with a full route each round and its unloaded buffers dropped, repair including hold, then the design again, slew to 15% under the limit, and up to two rounds that split each net with a pin still over that margin by one buffer; the stage fails on a net with a single pin), `make route_detail`, `make finish`, `make gds` | the later stages, each from the checkpoint of the one before |
| `make views VARIANT=...` | hand-off views of one revision: GDS, LEF abstract with the keep-out left open, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist, SDC of each mode (Integration Notes); built from R23's base in 10 min 45 s (its ECO stages run by hand from R17's route) |
| `make compare_revisions` | compares the final databases of base and blk (die, core, every pin's layer and shape, macros, keep-out) and fails on any difference; `make test_compare_revisions` runs its failing case (one pin moved by a track) |
| `make image` | picture of the routed block (`reports/final.png`) |
| `make eco_split`, `make eco_vt`, `make eco_repair`, `make eco` | the ECO stages on the routed database, in this order after `make route_detail`: `flow/eco_split.tcl` acts only on a route with a pin over 312 ps (2.5% under the limit; otherwise `eco_split_apply.tcl` writes the route unchanged and routes nothing); it then finds the nets whose worst load slew on the extraction is over 220 ps with 16 loads or more, or over 285 ps with fewer (the drift of R22's full route), and decides one buffer for each, and `flow/eco_split_apply.tcl` inserts them, legalizes them with every other cell locked and routes the block again from its guides (`5_5_eco_split.odb`; `ECO_SPLIT_ROUTE=incremental` routes only the changed nets, which left router markers in R21); `flow/eco_vt.tcl` then swaps slew drivers and setup-path cells to their SLVT variant, which leaves every wire valid, and writes the swaps, which `flow/eco_vt_apply.tcl` makes on the router's database (`5_4_eco_vt.odb`, the default input of `make finish`). `flow/eco.tcl` and `flow/eco_route.tcl` (resizer repairs on the extraction, then a full route, `5_3_eco.odb`) are optional: `ECO_SPLIT_INPUT=5_3_eco.odb` starts the slew ECO from them. `make test_eco_vt` and `make test_eco_split` are the failing cases of the two stages' own checks (a swap to a larger cell, an edit whose load pin is on another net) |
| `python3 scripts/structure_allow.py > signoff/structure_allow.toml` | regenerates the structure check's list of header and AHB bits that the interface leaves constant or unread |
| `make route_detail ROUTE_END_ITER=1` | the detailed route, stopped after the router's second pass (default: 64 passes) |
| `make check_lone_pins` | fails on any signal net with a single pin (a driver without a load stops the detailed router with DRT-0222) on the global route's database or on `CHECK_ODB`; the global-route stage makes the same test before it writes; `make test_check_lone_pins` runs its failing case (every load of one cell output disconnected) |
| `make check_floorplan`, `make check_clocks`, `make check_rails`, `make scan_shift`, `make reset_sim` | the project's checks of the floorplan (utilization, keep-out free of cells, pins, straps and routed wires, pin sides, macros, chains, layers, SLVT share; `CHECK_ODB` names another database), the clock trees, the power grid's rail via stacks and the final netlist; `make test_check_floorplan`, `test_check_clocks`, `test_check_rails`, `test_scan_shift`, `test_reset_sim` run their failing cases |
| `python3 scripts/guide_usage.py GUIDES TECH_LEF OUT.png` | routing-cell usage map of a global route, by layer (the pictures `runs/img/*_route_usage.png`) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the release run: both revisions to GDS and views side by side, `signoff run` on each, the project's checks on each final database and `make compare_revisions`; a detailed route and a sign-off run take turns under one lock (memory); results in `build/release/results.txt`. Not yet run end to end |
| `signoff run signoff/bir_slice.toml -D variant=base` | the full sign-off of one revision; with `--record` it writes its figures to `runs/signoff.csv` (generated by sign-off) |

The steps of `make ci` run side by side within 15 cores: sign-off's
function groups with `-j 6`, the flow through global placement with two
OpenROAD threads, then the early sign-off with `-j 7` beside the floorplan
checks. On a clean clone pinned to 6 cores that took 1,106 s, against
1,749 s one step after another; the flow (synthesis about 8.5 minutes) and
the early sign-off are the longest chain.

`build/` is a link to a folder under `/var/cache` on the development
machine. A stage reruns when the content of its inputs changes.

## Runs

`runs/runs.rst` holds the table of runs, and each run that decided something
has its own record in `runs/`.
