#!/bin/bash
# Writes runs/2026-12-26-release-1.5.txt: excerpts of the logs of release 1.5's runs, taken with grep
# from the build and log folders of the machine that ran them (not part of the repository).
L=/var/cache/kalyke-logs
R=/var/cache/kalyke-rel15
{
echo "Release 1.5 run excerpts (commit e1a819f; lines taken with grep from the logs of the clean build, 2026-12-26,"
echo "by runs/2026-12-26-release-1.5.excerpts.sh)"
echo
echo "== the new bench on release 1.3's RTL (3bbf9e6 with the testbench replaced, signoff run --only bench)"
grep -h "fail run/test" $L/r13-bench6.log $L/r13-bench8.log | cut -c1-200
grep -h "^ERROR" $L/r13-bench6/bench/run.test=unexpected.log | head -1
grep -h "^FAIL  bench" $L/r13-bench6.log $L/r13-bench8.log
echo
echo "== the bench-run count (design check, each level)"
python3 -c "
import json
for d in ['signoff-slice','signoff-sbc8_slice','signoff-top','signoff-sbc8_top']:
    r=json.load(open('$R/'+d+'/report.json'))
    print(d, [i['text'] for i in r['checks']['design']['items'] if i['name']=='bench/runs'][0])
"
echo
echo "== the unmatched-return case at the end of the unexpected run (bench logs of the sign-off runs)"
for d in signoff-slice signoff-sbc8_slice; do grep -h "run unexpected" $R/$d/bench/run.test=unexpected.log | head -2; grep -h "BENCH PASS" $R/$d/bench/run.test=unexpected.log; done
echo
echo "== make -j2 signoff: verdicts, and the end of the eight-slice configuration's make"
grep -h "^SIGNOFF" $L/rel15-signoff.log
grep -h "Killed\|^make.*Error" $L/rel15-signoff.log
echo
echo "== make CONFIG=8 signoff-config on the same build"
grep -h "^SIGNOFF" $L/rel15-signoff8b.log
echo
echo "== release runs"
grep -h "^SIGNOFF" $L/rel15-release-slice6.log $L/rel15-release-slice8.log $L/rel15-release-top6.log $L/rel15-release-top8.log
echo
echo "== mutant survivors (mutants.csv of each sign-off run)"
for d in signoff-slice signoff-sbc8_slice signoff-top signoff-sbc8_top; do echo "$d:"; grep -h ",survived,\|,equivalent," $R/$d/mutants/mutants.csv | cut -c1-230; done
echo
echo "== six-slice own checks"
grep -h "^PASS scan_shift\|^flat timing\|^targets:" $L/rel15-signoff.log | cut -c1-230
grep -h "^clock reference and port registers\|^slice starting" $R/checks-sbc_top/targets.txt | cut -c1-140
echo
echo "== six-slice hand-off"
grep -h "^shift registers\|as it should\|^model against flat\|^largest hold\|^spare list" $L/rel15-handoff6.log | cut -c1-200 | sort -u
echo
echo "== eight-slice own checks"
grep -h "^PASS scan_shift\|^flat timing\|^targets:" $L/rel15-signoff8b.log | cut -c1-230
echo "(shift cases, run by their file names beside the make, which then found them up to date)"
grep -h "^flat timing" $L/rel15-flat8-side.log $L/rel15-flat8-side2.log | cut -c1-230
grep -h "^clock reference and port registers\|^slice starting" $R/checks-sbc8_top/targets.txt | cut -c1-140
echo
echo "== eight-slice hand-off: not run on this build"
echo
echo "== sha256 of the final DEFs"
cd $R && sha256sum sbc_slice/6_final.def sbc8_slice/6_final.def sbc_top/6_final.def sbc8_top/6_final.def | cut -c1-8,65-
echo
echo "== times (start and end of each make and run, from the wrapper's log; the first entries' exit figure was taken after a command substitution and is left out; "status" is the make's own)"
sed 's/ exit [0-9]*$/ end/' $L/rel15-times.log
} 
