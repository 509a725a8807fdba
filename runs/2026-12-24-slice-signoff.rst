Slice sign-off: SIGNOFF PASS
============================

The whole sign-off of the slice (``signoff run signoff/sbc_slice.toml -j 4 --out
build/signoff-slice``) was run again at commit bb9ad91 on the slice layout of the last slice run
record (flow da325da with its ECO stage, RTL a192dec, which is the frozen slice RTL). It took 30
minutes and ended with SIGNOFF PASS: 28 checks passed and six had nothing to judge (frozen, antenna,
rebuilt, levels, goals, faults). The check lines are in ``2026-12-24-slice-signoff.txt``.

Two changes since the run before it decided the outcome. The slice's design description had run
only the workload of the testbench, so coverage and mutants at the slice level saw a small part of
the staging unit. With all twelve runs, and the testbench's sweeps over every window and every
staging entry, they pass. The record check then asked for the partial-store rate in
runs/signoff.csv, which ``--only bench --record`` wrote.

=============================== ================ ================
figure                          run before       this run
=============================== ================ ================
lines / branches covered        95.0% / 87.4%    100% / 100%
mutants caught, all / control   43.3% / 30%      96.7% / 95%
setup WNS, func, SS             +41.5 ps         +41.5 ps
hold WNS, func, FF              +9.0 ps          +9.0 ps
clock latency / skew (SS)       276 / 35 ps      276 / 35 ps
port registers from the mean    16.5 ps          16.5 ps
static IR drop                  0.45%            0.45%
power on the workload           50.0 mW          50.0 mW
DRC, LVS, router violations     0, clean, 0      0, clean, 0
verdict                         OPEN             PASS
=============================== ================ ================

Still estimates: the SRAM paths, power and IR drop rest on the SRAMs' typical-only views and the
stated 5 mW each. The DRC deck ran on 65 of the die's 325 windows, as the command chooses. Flat
timing with the top is not part of this run.
