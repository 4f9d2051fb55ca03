#!/usr/bin/env bash
# The whole sign-off from a clean checkout (make signoff): release 1.0,
# release 1.1, speed grade G1228 (release 1.2) and the compact outline
# (release 1.3), each with its own log under build/signoff, after release
# 1.0's layout, which make signoff builds first.
#
# One sign-off run holds about 32 GB of the machine's 48 GB, and a views
# build, whose extraction is a run of the sign-off command of its own, about
# 10 GB, so the four runs follow each other in the foreground with at most
# one views build beside each. The own checks, which hold far less, run two
# at a time beside the last (doc/signoff.rst, Releases and grades, gives the
# measured peaks and the order):
#
#   phase 1, release 1.0:  A: release 1.1's layout, G1228's layout, release
#                             1.1's views
#                          B: the compact outline's layout (after release
#                             1.1's, whose pins and netlist it takes)
#   phase 2, release 1.1:  A: G1228's views, from ten minutes in
#   phase 3, G1228:        A: the compact views, from ten minutes in
#   phase 4, compact:      A: release 1.0's checks, G1228's checks
#                          B: release 1.1's checks, the compact checks,
#                             from ten minutes in
#
# A configuration whose layout was not built is not judged, and the run
# fails. Every other part runs even when an earlier one failed. The own
# checks of releases 1.1, 1.2 and 1.3 take their parasitics from their
# views' extraction, which is the sign-off command's extraction of the same
# layout. build/signoff/memory.log samples the memory every 10 s, and each
# step's own process tree; the run ends with each step's peak.
set -u
make_="${MAKE:-make} --no-print-directory"
dir=build/signoff
memory=$dir/memory.log
release=$dir/charleston.log
mute=$dir/charleston_mute.log
grade=$dir/charleston_g1228.log
compact=$dir/charleston_compact.log
mkdir -p "$dir"
rm -f "$memory" "$dir"/*.built
echo "logs: $release, $mute, $grade, $compact; memory: $memory"

mark() {
  python3 scripts/memory_log.py mark "$memory" "$@"
}

# step NAME LOG COMMAND...: runs the command in a subshell of its own, whose
# process tree is the step's, appending to LOG
step() {
  local name=$1 log=$2
  shift 2
  (
    mark "$name" start "$BASHPID"
    "$@" >> "$log" 2>&1
    status=$?
    mark "$name" end
    exit $status
  )
}

# built NAME: true when the layout NAME was built in this run
built() {
  test -f "$dir/$1.built"
}

# A sign-off run peaks in its first ten minutes (35.2 GB for G1228 in
# signoff-9), so a companion that holds several GB starts that much later
# (runs/release.rst, signoff-9).
delay=${SIGNOFF_COMPANION_DELAY:-600}

python3 scripts/memory_log.py sample "$memory" 10 &
sampler=$!
status=0

# phase 1
{
  step mute-layout "$mute" $make_ mute-layout && touch "$dir/mute.built"
  if built mute; then
    {
      step compact-layout "$compact" $make_ compact-layout && touch "$dir/compact.built"
    } &
    chain_b=$!
    step g1228-layout "$grade" $make_ g1228-layout && touch "$dir/g1228.built"
    step mute-views "$mute" $make_ SIGNOFF_JOBS=3 VIEWS_SESSIONS=2 mute-views || failed=1
    wait $chain_b
  fi
  exit ${failed:-0}
} &
companions=$!
step signoff-1.0 "$release" $make_ signoff-release || status=1
wait $companions || status=1
built mute || { echo "release 1.1's layout was not built, so releases 1.1 to 1.3 were not judged" | tee -a "$mute"; status=1; }
built g1228 || { echo "G1228's layout was not built, so it was not judged" | tee -a "$grade"; status=1; }
built compact || { echo "the compact layout was not built, so it was not judged" | tee -a "$compact"; status=1; }

# phase 2
chain=
if built g1228; then
  { sleep "$delay"; step g1228-views "$grade" $make_ SIGNOFF_JOBS=3 VIEWS_SESSIONS=2 g1228-views; } &
  chain=$!
fi
if built mute; then
  step signoff-1.1 "$mute" $make_ signoff-mute || status=1
fi
test -z "$chain" || wait $chain || status=1

# phase 3
chain=
if built compact; then
  { sleep "$delay"; step compact-views "$compact" $make_ SIGNOFF_JOBS=3 VIEWS_SESSIONS=2 compact-views; } &
  chain=$!
fi
if built g1228; then
  step signoff-g1228 "$grade" $make_ signoff-g1228 || status=1
fi
test -z "$chain" || wait $chain || status=1

# phase 4
{
  step checks-1.0 "$release.checks" $make_ checks || failed=1
  if built g1228; then
    step checks-g1228 "$grade.checks" $make_ G1228_PARASITICS=build/g1228/views/extraction/parasitics g1228-checks || failed=1
  fi
  exit ${failed:-0}
} &
chain_a=$!
# The second chain starts late, so that its clock-tree check does not meet
# the first one's and the compact sign-off run's first peak.
{
  sleep "$delay"
  if built mute; then
    step checks-1.1 "$mute.checks" $make_ MUTE_PARASITICS=build/mute/views/extraction/parasitics mute-checks || failed=1
  fi
  if built compact; then
    step checks-compact "$compact.checks" $make_ COMPACT_PARASITICS=build/compact/views/extraction/parasitics compact-checks || failed=1
  fi
  exit ${failed:-0}
} &
chain_b=$!
if built compact; then
  step signoff-compact "$compact" $make_ signoff-compact || status=1
fi
wait $chain_a || status=1
wait $chain_b || status=1

kill $sampler
for log in "$release" "$mute" "$grade" "$compact"; do
  test -f "$log.checks" && cat "$log.checks" >> "$log"
done
echo "== release 1.0"; cat "$release"
echo "== release 1.1"; cat "$mute"
echo "== G1228"; cat "$grade"
echo "== compact outline"; cat "$compact"
echo "== memory"; python3 scripts/memory_log.py summary "$memory" || status=1
if [ $status -eq 0 ]; then echo "signoff: all four passed"; else echo "signoff: FAILED"; fi
exit $status
