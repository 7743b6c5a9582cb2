#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
export FORMAL_BUILD=${FORMAL_BUILD:-$here/../build/formal}
mkdir -p "$FORMAL_BUILD"
rm -f "$FORMAL_BUILD"/*.result
runs=0

run() {
    runs=$((runs + 1))
    "$here/run.sh" "$@"
}

full=(-d -s "BANKS 8" -s "ROWS 256" -s "GUARD 64")
unprotected=(-s "GAP false")
no_wait=("${unprotected[@]}" -s "CHECK_WAIT false")
no_loss=("${no_wait[@]}" -s "CHECK_LOSS false")
no_memory=("${no_loss[@]}" -s "CHECK_MEMORY false")
priority=(-s "GAP false" -s "PRIORITY true")
past_ring=(-s "GUARD -1" -s "COUNT_LIMIT RING + 1")

exhaustive() {
    run ring-2x2 pass
    run ring-2x2-guard-1 pass -s "GUARD 1"
    run ring-2x2-priority pass "${priority[@]}"
    run ring-2x4 pass -s "ROWS 4"
}

nopriority() {
    run unprotected "write waited twice" "${unprotected[@]}"
    run unprotected-no-wait-check "completed word lost" "${no_wait[@]}"
    run unprotected-no-loss-check "memory holds the newest word" "${no_loss[@]}"
    run unprotected-stale "beat carries wrong samples" "${no_memory[@]}"
    run full-lost-word-unprotected "write waited twice" \
        "${full[@]}" -s "SCENARIO LOST_WORD" "${unprotected[@]}"
    run full-lost-word-no-wait-check "completed word lost" \
        "${full[@]}" -s "SCENARIO LOST_WORD" "${no_wait[@]}"
    run full-lost-word-no-loss-check "memory holds the newest word" \
        "${full[@]}" -s "SCENARIO LOST_WORD" "${no_loss[@]}"
    run full-lost-word-stale "beat carries wrong samples" \
        "${full[@]}" -s "SCENARIO LOST_WORD" "${no_memory[@]}"
    run full-lost-word-priority pass \
        "${full[@]}" -s "SCENARIO LOST_WORD" "${priority[@]}"
}

variants() {
    run window-past-ring "beat carries wrong samples" "${past_ring[@]}"
    run patience-two "replay stalled with ready high" -s "PATIENCE 2"
    run deep-four "replay slower than one beat a cycle" -s "DEEP 4"
    run swapped-halves "beat carries wrong samples" -s "FAULT SWAPPED_HALVES"
    run kept-beats "beat carries wrong samples" -s "FAULT KEPT_BEATS"
    run ignored-grant "beat on a port without the grant" -s "FAULT IGNORED_GRANT"
    run early-overrun "rp_err without cause" -s "FAULT EARLY_OVERRUN"
    run late-overrun "rp_err missing" -s "FAULT LATE_OVERRUN"
    run wide-window "rp_err missing" -s "FAULT WIDE_WINDOW"
    run any-pointer "rp_err missing" -s "FAULT ANY_POINTER"
    run no-count "rp_err missing" -s "FAULT NO_COUNT"
    run late-words "replay stalled with ready high" -s "FAULT LATE_WORDS"
    run loose-credit "output buffer overflow" -s "FAULT LOOSE_CREDIT"
    run tight-credit "replay slower than one beat a cycle" -s "FAULT TIGHT_CREDIT"
    run long-error "rp_err without a replay" -s "FAULT LONG_ERROR"
    run stray-start "beat on a port without the grant" -s "FAULT STRAY_START"
    run dropped-beat "beat withdrawn without ready" -s "FAULT DROPPED_BEAT"
    run blind-arbiter "two accesses to one bank" -s "FAULT BLIND_ARBITER"
    run error-after-release "rp_err on a port without the grant" \
        -s "FAULT ERROR_AFTER_RELEASE"
    run kept-after-error "beat without a replay" -s "FAULT KEPT_AFTER_ERROR"
    run near-start-check pass -s "FAULT NEAR_START_CHECK"
    run banks-only pass -s "BANKS 4" -s "ROWS 1" -u "write waits for a read" \
        -u "start accepted while a write waits"
}

directed() {
    run full-lost-word pass "${full[@]}" -s "SCENARIO LOST_WORD"
    run full-gap-hazard pass "${full[@]}" -s "SCENARIO GAP_HAZARD" \
        -c "start accepted while a write waits"
    run full-window-edge pass "${full[@]}" -s "SCENARIO WINDOW_EDGE" \
        -c "start older than the window"
    run full-window-edge-wide "rp_err missing" \
        "${full[@]}" -s "SCENARIO WINDOW_EDGE" -s "FAULT WIDE_WINDOW"
    run full-window pass "${full[@]}" -s "SCENARIO FULL_WINDOW" \
        -c "beat accepted at the window edge"
    run full-window-early-overrun "rp_err without cause" \
        "${full[@]}" -s "SCENARIO FULL_WINDOW" -s "FAULT EARLY_OVERRUN"
    run full-ring-edge pass "${full[@]}" -s "SCENARIO RING_EDGE" \
        -c "start older than the window"
    run full-ring-edge-past-ring "beat carries wrong samples" \
        "${full[@]}" -s "SCENARIO RING_EDGE" "${past_ring[@]}"
    run full-overrun pass "${full[@]}" -s "SCENARIO OVERRUN" \
        -c "overrun of a running replay"
    run full-overrun-late "rp_err missing" \
        "${full[@]}" -s "SCENARIO OVERRUN" -s "FAULT LATE_OVERRUN"
    run full-overrun-kept-after-error "beat without a replay" \
        "${full[@]}" -s "SCENARIO OVERRUN" -s "FAULT KEPT_AFTER_ERROR"
    run full-odd-start pass "${full[@]}" -s "SCENARIO ODD_START" \
        -c "realigned beat accepted"
    run full-odd-start-swapped "beat carries wrong samples" \
        "${full[@]}" -s "SCENARIO ODD_START" -s "FAULT SWAPPED_HALVES"
    run full-odd-start-patience-two "replay stalled with ready high" \
        "${full[@]}" -s "SCENARIO ODD_START" -s "PATIENCE 2"
    run full-restart pass "${full[@]}" -s "SCENARIO RESTART" \
        -c "restart by the same radio"
    run full-restart-kept-beats "beat carries wrong samples" \
        "${full[@]}" -s "SCENARIO RESTART" -s "FAULT KEPT_BEATS"
    run full-ahead pass "${full[@]}" -s "SCENARIO AHEAD" -c "start ahead of now"
    run full-ahead-any-pointer "rp_err missing" \
        "${full[@]}" -s "SCENARIO AHEAD" -s "FAULT ANY_POINTER"
    run full-ahead-long-error "rp_err without a replay" \
        "${full[@]}" -s "SCENARIO AHEAD" -s "FAULT LONG_ERROR"
    run full-before-reset pass "${full[@]}" -s "SCENARIO BEFORE_RESET" \
        -c "start older than the count"
    run full-before-reset-no-count "rp_err missing" \
        "${full[@]}" -s "SCENARIO BEFORE_RESET" -s "FAULT NO_COUNT"
    run full-handover pass "${full[@]}" -s "SCENARIO HANDOVER" \
        -c "grant taken during a replay"
    run full-handover-ignored "beat on a port without the grant" \
        "${full[@]}" -s "SCENARIO HANDOVER" -s "FAULT IGNORED_GRANT"
    run full-stray pass "${full[@]}" -s "SCENARIO STRAY" -c "start without the grant"
    run full-stray-honoured "replay slower than one beat a cycle" \
        "${full[@]}" -s "SCENARIO STRAY" -s "FAULT STRAY_START"
    run full-catch-up pass "${full[@]}" -s "SCENARIO CATCH_UP" \
        -c "catch-up read of the newest word" -c "beat accepted while caught up"
    run full-catch-up-late-words "replay stalled with ready high" \
        "${full[@]}" -s "SCENARIO CATCH_UP" -s "FAULT LATE_WORDS"
    run full-stream pass "${full[@]}" -s "SCENARIO STREAM" \
        -c "catch-up read of the newest word"
    run full-stream-tight-credit "replay slower than one beat a cycle" \
        "${full[@]}" -s "SCENARIO STREAM" -s "FAULT TIGHT_CREDIT"
    run full-stalled pass "${full[@]}" -s "SCENARIO STALLED"
    run full-stalled-loose-credit "output buffer overflow" \
        "${full[@]}" -s "SCENARIO STALLED" -s "FAULT LOOSE_CREDIT"
    run full-stalled-dropped-beat "beat carries wrong samples" \
        "${full[@]}" -s "SCENARIO STALLED" -s "FAULT DROPPED_BEAT"
    run full-bank-conflict pass "${full[@]}" -s "SCENARIO BANK_CONFLICT" \
        -c "write waits for a read"
    run full-bank-conflict-blind "two accesses to one bank" \
        "${full[@]}" -s "SCENARIO BANK_CONFLICT" -s "FAULT BLIND_ARBITER"
    run full-release-at-error pass "${full[@]}" -s "SCENARIO RELEASE_AT_ERROR" \
        -c "start ahead of now"
    run full-release-at-error-raised "rp_err on a port without the grant" \
        "${full[@]}" -s "SCENARIO RELEASE_AT_ERROR" -s "FAULT ERROR_AFTER_RELEASE"
}

pipeline() {
    run pipeline-latency-3 pass -m pipeline.m
    run pipeline-latency-4 pass -m pipeline.m -s "LATENCY 4" -s "CENTRAL 6"
    run pipeline-latency-4-central-5 "slower than one beat a cycle" \
        -m pipeline.m -s "LATENCY 4"
    run pipeline-latency-5 pass -m pipeline.m -s "LATENCY 5" -s "CENTRAL 7"
    run pipeline-latency-5-central-6 "slower than one beat a cycle" \
        -m pipeline.m -s "LATENCY 5" -s "CENTRAL 6"
    run pipeline-lost-skid "beat out of order" -m pipeline.m -s "FAULT LOST_SKID"
    run pipeline-short-credit "central buffer overflow" \
        -m pipeline.m -s "FAULT SHORT_CREDIT"
    run pipeline-eager-load "beat withdrawn without ready" \
        -m pipeline.m -s "FAULT EAGER_LOAD"
}

groups=("$@")
[ ${#groups[@]} -gt 0 ] || groups=(exhaustive nopriority variants directed pipeline)
for group in "${groups[@]}"; do
    case $group in
        exhaustive|nopriority|variants|directed|pipeline) $group ;;
        *) echo "unknown group $group" >&2; exit 2 ;;
    esac
done

passed=$(cat "$FORMAL_BUILD"/*.result 2>/dev/null | grep -c '^PASS')
failed=$((runs - passed))
echo "model: $passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
