#!/usr/bin/env bash
# Equivalence check of one level

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: check.sh LEVEL RUN_FOLDER LIBERTY..."
    exit 1
fi
level=$1
run_folder=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
template=$here/$level.yaml
equiv_exe=${EQUIV_EXE:-eqcheck}

fail() {
    echo "equiv: FAIL $level: $*"
    exit 1
}

# Resolve the run folder
# eqcheck refuses a path through a symbolic link, and build/ is one.
mkdir -p "$run_folder" || fail "cannot make $run_folder"
run_folder=$(cd -P "$run_folder" && pwd)
for input in in/ref.v in/ref.v.boxes in/netlist.v; do
    [ -s "$run_folder/$input" ] || fail "missing $run_folder/$input"
done
[ -f "$template" ] || fail "no job template $template"

# List the libraries by their real paths
liberty=""
for lib in "$@"; do
    real=$(readlink -f "$lib") && [ -f "$real" ] || fail "missing library $lib"
    liberty+="'$real', "
done
[ -n "$liberty" ] || fail "no libraries given"

# Write the job
sed -e "s|@LIBERTY@|[${liberty%, }]|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL_S@|${EQUIV_WALL_S:-1800}|" \
    -e "s|@RSS_GB@|${EQUIV_RSS_GB:-16}|" \
    "$template" > "$run_folder/job.yaml"

# Run the check
cd "$run_folder" || fail "cannot enter $run_folder"
rm -f eqcheck.log report.json run.log usage.txt
echo "equiv: $level in $run_folder"
if [ -x /usr/bin/time ]; then
    /usr/bin/time -f "%e %M" -o usage.txt "$equiv_exe" --config job.yaml > run.log 2>&1
else
    "$equiv_exe" --config job.yaml > run.log 2>&1
fi
status=$?
grep -E "Verdict:|diagnosis:|Found difference" run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | head -12

# Report the verdict
usage=""
if [ -s usage.txt ]; then
    read -r seconds kilobytes < <(tail -1 usage.txt)
    usage=", ${seconds} s, $((kilobytes / 1024)) MB"
fi
case $status in
    0) echo "equiv: PASS $level: equivalent (exit 0$usage)"; exit 0 ;;
    1) meaning="not equivalent" ;;
    2) meaning="no answer within the budget" ;;
    3) meaning="netlist refused" ;;
    4) meaning="job, library or reference refused" ;;
    *) meaning="the checker could not run" ;;
esac
echo "equiv: FAIL $level: $meaning (exit $status$usage), see $run_folder/run.log"
exit 1
