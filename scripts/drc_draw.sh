#!/bin/bash
# Which windows the sign-off DRC check draws for each seed, without running
# the deck on them: the check is started with --only drc in a folder of its
# own and stopped once the deck has started on its first window, by which
# time every window GDS is written. The windows are placed on the die's grid
# by scripts/drc_windows.py and saved to OUT/seedN.json, and the folder is
# removed. A drawn window is not a checked one: only a run that the sign-off
# command completes checks its windows.
#   scripts/drc_draw.sh CONFIG OUT SEED...   (SEED "default": no --seed)
set -u
config=$1 out=$2
shift 2
mkdir -p "$out"
status=0
for seed in "$@"; do
  folder=$out/seed$seed
  flags=(--seed "$seed")
  [ "$seed" = default ] && flags=()
  rm -rf "$folder"
  setsid ${SIGNOFF:-signoff} run "$config" --only drc "${flags[@]}" -j 1 --out "$folder" > "$folder.log" 2>&1 &
  leader=$!
  started=0
  for _ in $(seq 1200); do
    if compgen -G "$folder/drc/window*.log.cmd" > /dev/null; then started=1; break; fi
    kill -0 "$leader" 2> /dev/null || break
    sleep 1
  done
  kill -- -"$leader" 2> /dev/null
  wait "$leader" 2> /dev/null
  if [ $started = 0 ]; then
    echo "FAIL seed $seed: the deck did not start (log $folder.log)"
    status=1
    continue
  fi
  if ! ${PYTHON_EXE:-python3} scripts/drc_windows.py "$folder" --save "$out/seed$seed.json" > "$out/seed$seed.txt"; then
    echo "FAIL seed $seed: windows not placed (see $out/seed$seed.txt)"
    status=1
    continue
  fi
  head -1 "$out/seed$seed.txt"
  rm -rf "$folder"
done
exit $status
