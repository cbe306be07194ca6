# Valaam-COR

Valaam-COR is the 32-receiver direct-sampling cross-correlator of an L-band aperture-synthesis radiometer chip,
built in ASAP7 for 1.0 GHz. Each cycle it takes two 3-level samples of every receiver, counts the in-phase and
one-sample-lag products of all 496 receiver pairs in four identical hardened partitions (`vcor_part`, 248 counts
each), and at the end of each integration sends every count through a Van Vleck correction (a bilinear lookup in a
32 x 32 grid indexed by the raw correlation and the pair's mean threshold) together with each receiver's
threshold-to-sigma ratio and sign count. The top level (`vcor_top`) holds the sample ingress and broadcast, the
power counters, the normalization pipeline with its tables, the configuration link, the 64-bit result stream and
the three stations of a 256-bit snapshot bus. Both levels are routed to GDS and have full signoff reports. The
partition has SIGNOFF PASS; the top fails three checks (max slew, its share of the IR drop, and one M6 rule at
eight places), listed in `signoff/pending`. Setup and hold close at every corner in both modes, at the top and
flat across both levels.

The RTL is frozen at commit ab21fce (see below).

![vcor_top layout of run r3 (the layout of t4): four partitions in two columns, the channels between them, the east column with the normalization pipeline and its memories, port buses by edge](runs/layout.png)

The partition of run s3 is in `runs/layout_part.png`. The top is being rebuilt (run r4) with the clock balance,
the scan order by clock leaf, the 12.5 um mesh, the partial-via fix and the slew margins of the closure pass; until
its sign-off is recorded, the top's figures below are those of t4.

## Targets and results

Figures name the commit and the run (see `runs/index.rst`) behind them. Slack is at the slow corner with 5% OCV and
the SRAMs' 10% derate, hold at the worst corner. Figures that rest on the SRAMs' typical-only views or on the
SRAM powers as specified (power, IR drop, paths through the SRAMs) are estimates.

| Target | Specification | Measured | Commit, run | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +36.7 ps, hold +9.3 ps over every mode and corner, DRC (three draws of windows), LVS, IR 0.20% of its 1.0% share, outline goal | 1163e15, s3 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (slack, LVS, gate-level simulation, mutants and levels among them); electrical, ir and drc (8 markers of one M6 rule) are open | bbf2df6, t4 | open |
| Setup and hold at 1.0 GHz, top | closed at SS and FF, extracted | setup +40.3 ps, hold +1.1 ps (FF), every mode and corner | bbf2df6, t4 | met (paths through the SRAMs are estimates) |
| Setup and hold, flat across both levels | closed | setup +45.9 ps, hold +0.4 ps (FF), both modes, slow and fast | bbf2df6, f3 | met |
| Slew at the top | at most 0.32 ns | 48 pins over at SS, worst 0.486 ns | bbf2df6, t4 | open |
| Partition pin budgets in all four contexts | hold | every pin holds but `scan_in` (up to 81.2 ps over 0.60 ns) and u_part3's `rd_data[8]` (37.2 ps over 0.50 ns), in `func` | bbf2df6, f3 | open |
| Static IR drop | at most 3% (1.0% partition, 2.0% top) | partition 0.20%; top 2.28% (VDD) and 2.12% (VSS) with each partition at its own run's 23.6 mW | 71f6bea, s2; bbf2df6, t4 | open at the top |
| Partition starting utilization | 54% | 53.98% at floorplan (die 96.66 um square) | cee3fcb, p1 | met |
| SLVT share, each level | at most 32% | partition 9.88%, top 8.29% (routed) | dcddde2, f2 | met |
| Scan | every chain shifts | 20 chains, 26,276 flops, on signoff's netlists | dcddde2, f2 | met |
| Ingress to every counter | equal, at most 5 cycles | 5 and 5 (bench `test=latency`, RTL and netlists) | dcddde2, t2 | met |
| Snapshot bus | exactly 3 cycles | 3 (bench `test=latency`) | dcddde2, t2 | met |
| Readout after a marker, `res_ready` high | at most 1,200 cycles | 1,077 (bench `test=workload`) | dcddde2, t2 | met |
| Top outline | about 3:2, channels at most 12 um | 329.616 x 225.720 um (1.46), channels 10.0 and 11.9 um | dcddde2, f2 | met |
| Partition size | about 25,000 cells | 31,167 cells after synthesis (`SHORT_W` 12) | cee3fcb, p1 | over plan |
| Top's own logic | about 17,000 cells | 37,300 cells after synthesis | dcddde2, t2 | over plan |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels | dcddde2, t2; 71f6bea, s2 | met |
| Coverage | 90% of lines and branches | top 100% and 99.5%; partition passes; in CI | dcddde2, t2 | met |

Open, with what limits each (details in `runs/t2_top_signoff.rst`, `runs/t4_top_signoff.rst` and
`runs/r2_top_second_route.rst`):

- Slew. The ECO's `repair_design` inserted BUFx2 cells that drive about 100 um each, because the new nets had no
  wire estimate in that session; before the ECO there were 414 misses.
- IR drop at the top. The partitions' 94 mW reach their M6 pins over M8 and M9 straps at a 25 um pitch. A scratch
  copy of this layout with both at 12.5 um read 1.21% (VDD) and 1.40% (VSS); the grid has not been rebuilt with it.
- DRC. The eight markers sit on one M6 strap under the grid banks, where the M5 straps stop at the banks' halo; they
  came with the M6 pitch of 2.7 um.
- `scan_in` budget. The top's test pins on the north edge are 110 to 200 um of wire from the partitions' test pins,
  and u_part2's registers are clocked 47 ps before the top's reference register, which leaves 53 ps for 200 um.

## RTL freeze

The RTL is frozen at commit ab21fce, the last commit that changed `rtl/`. The full runs of this pass (t1 to t4,
r2, r3, f1 to f3) called for no RTL change: the only RTL-level finding, the six reserved result bits held at 0, is the
interface document's own definition and is listed under `[[allow]]`. Later RTL changes need a reason from a
report, a review or a failing test. The outline that the partition's 54% and the floorplan rules set, for the
limits:

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `vcor_part` | 96.66 um | 96.66 um | 9,343 um2 |
| `vcor_top` | 329.616 um | 225.720 um | 74,401 um2 |

`SHORT_W` is 12, the value nearest the planned partition size (a Yosys map gave 26,156 cells at 12 and 30,527 at
14). Both levels are larger than the plan and are neither padded nor cut: about one inverter per flop comes from the
scan flop SDFHx1, which has only an inverted output, and the top's power counters (64 counters of 32 bits with
their staggered read, about 11,800 cells) and three pipelined 32 x 16 scale units take most of the rest.

## Tools

The project needs, on `PATH`: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and GNU make, and Python 3 with NumPy, pytest
and docutils. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Testing

```
make ci
```

runs the reference model's tests, the proof of the spacing counter's saturation (`make formal`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels (coverage at 90% of lines and branches
among them), the four-state simulation, the partition's flow through global placement with the floorplan checks,
and `signoff run --early` on both levels. `.ci/run` calls it; it took about 10 to 15 minutes on 15 cores from a clean
checkout (commit c57bfd7). The project's own layout checks (`make check-own`: flat timing, partition pin budgets,
scan shift, outline and utilization targets) and each one's bad-input run (`make check-own-fail`) need the routed
databases and run from `make signoff`.

## Building

| Command | Result |
|---|---|
| `make part`, `make top` | both levels through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then signoff and the project's own checks (about 4 hours on 15 cores) |
| `python3 model/tables.py --out tests/cases` | the Van Vleck grid and inverse-error-function table |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design description, interface (ports, formats, arithmetic), block structure, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own benches |
| `model/` | bit-accurate reference model and table generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configurations and locked limits |
| `runs/` | the table of runs and their records |
| `tests/cases/` | generated tables and the bad inputs of the project's checks |
