#!/usr/bin/env bash
# SIGN-OFF FROM A CLEAN CHECKOUT (make signoff)
# Every level from the RTL to GDS, ECO rounds included, then the sign-off
# command and the project's own checks at each level: the partition, release
# 1.1's top and release 1.2's top. One after another the steps would take
# about five hours on 6 threads (release 1.1 alone took 130 min in run
# release_h, release 1.2's top 98 min in run r12 before its rounds and
# checks), so the steps that read different results run side by side in
# three groups, each of them in the order that make signoff has always used
# (3 h 33 min in run release_j):
#
#   partition  quad-final, quad-views and the top's synthesis (first, alone);
#              then the partition's sign-off, its scan shift, its floorplan
#              check, and the antenna and pin contact checks of its GDS
#   top        release 1.1's top to GDS, its sign-off, scan shift, four-state;
#              once the partition group has passed, flat timing, both view
#              comparisons, keep-out, network, the placed top's check, and
#              the antenna and pin contact checks of the merged GDS
#   r12        release 1.2's top to GDS (make r12-final); once the partition
#              group has passed and release 1.1's top is built, make
#              r12-signoff
#
# Each step keeps its own thread count (THREADS, 6 unless given), so the
# results are those of the steps run one after another. Each group writes
# build/signoff_logs/GROUP.log, which is printed at the end; the exit status
# is 0 only when every step of every group passed.
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-6}
MAKE="make --no-print-directory THREADS=$THREADS"
# The view names are given, since a make that read the views' folder before
# they existed would pass the role names on (run release_b stopped at the
# top's floorplan on vdsp_quad_slow.lib).
VIEWS=(QUAD_SLOW_LIB=build/vdsp_quad/views/vdsp_quad_ss_100C_1v60.lib
  QUAD_FAST_LIB=build/vdsp_quad/views/vdsp_quad_ff_n40C_1v95.lib
  QUAD_TYPICAL_LIB=build/vdsp_quad/views/vdsp_quad_tt_025C_1v80.lib)
LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Each step is echoed with the time; the first one that fails ends its group.
step() {
  echo "== $(date '+%F %T') $*"
  "$@" || { status=$?; echo "== $(date '+%F %T') FAILED (exit $status): $*"; exit $status; }
}

# A group that reads the partition's sign-off waits for the partition
# group's status file; a failed partition group ends it.
after_partition() {
  until [ -f "$LOGS/partition.status" ]; do sleep 20; done
  [ "$(cat "$LOGS/partition.status")" = 0 ] || { echo "== partition group failed: $*"; exit 1; }
}

partition_group() {
  step signoff run signoff/vdsp_quad.toml --out build/signoff/quad_full -j "$THREADS"
  step $MAKE quad-scan "${VIEWS[@]}"
  step openroad -python -exit flow/check_floorplan.py build/vdsp_quad/3_1_global_place.odb \
    --require-scan --start build/vdsp_quad/2_floorplan.odb
  step $MAKE quad-antenna
  step $MAKE quad-pin-contact
}

top_group() {
  step $MAKE -j1 top-final "${VIEWS[@]}"
  touch "$LOGS/top_final.done"
  step signoff run signoff/vdsp_top.toml --out build/signoff/top_full -j "$THREADS"
  step tests/scan_shift_top.sh
  step tests/scan_shift_top.sh --fault
  step tests/four_state.sh
  after_partition top
  step $MAKE flat-timing "${VIEWS[@]}"
  step $MAKE flat-views flat-views-fault "${VIEWS[@]}"
  step $MAKE top-keepout top-keepout-fault top-network "${VIEWS[@]}"
  step $MAKE top-place "${VIEWS[@]}"
  step $MAKE top-antenna top-pin-contact-fault "${VIEWS[@]}"
}

r12_group() {
  step $MAKE r12-final "${VIEWS[@]}"
  after_partition r12
  # The frozen table compares with release 1.1's final database.
  until [ -f "$LOGS/top_final.done" ] || [ -f "$LOGS/top.status" ]; do sleep 20; done
  [ -f "$LOGS/top_final.done" ] || { echo "== release 1.1's top was not built"; exit 1; }
  step $MAKE r12-signoff "${VIEWS[@]}"
}

# FIRST, ALONE
# The top's synthesis reads the partition's views, and release 1.2's network
# names read release 1.1's synthesized top, so both tops wait for it.
echo "== $(date '+%F %T') make signoff, $THREADS threads, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
$MAKE quad-final quad-views || exit 1
$MAKE -j1 top-synth "${VIEWS[@]}" || exit 1

# SIDE BY SIDE
{ ( partition_group ) > "$LOGS/partition.log" 2>&1; echo $? > "$LOGS/partition.status"; } &
partition=$!
{ ( top_group ) > "$LOGS/top.log" 2>&1; echo $? > "$LOGS/top.status"; } &
top=$!
( r12_group ) > "$LOGS/r12.log" 2>&1 &
r12=$!

failed=()
wait $partition; [ "$(cat "$LOGS/partition.status")" = 0 ] || failed+=(partition)
wait $top; [ "$(cat "$LOGS/top.status")" = 0 ] || failed+=(top)
wait $r12 || failed+=(r12)
for group in partition top r12; do
  echo "######## group $group (build/signoff_logs/$group.log)"
  cat "$LOGS/$group.log"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "== $(date '+%F %T') make signoff FAILED in: ${failed[*]}"
  exit 1
fi
echo "== $(date '+%F %T') make signoff: every step of every group passed"
