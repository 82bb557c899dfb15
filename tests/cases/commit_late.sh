#!/bin/sh
if [ $# -ne 2 ]; then
    echo "usage: $0 TM_UPDATE TARGET" >&2
    exit 2
fi
mkdir -p "$(dirname "$2")"

# the last cycle of an exact post's write group held for 60 cycles
LINE="  assign group_last = state == STATE_WRITE && write_pending == '0;"
LATE=$(cat <<'EOF'
  logic [5:0] late_count;
  always_ff @(posedge clock)
    late_count <= (state == STATE_WRITE && write_pending == '0 && job == JOB_POST) ? late_count + 6'd1 : 6'd0;
  assign group_last = state == STATE_WRITE && write_pending == '0 && (job != JOB_POST || late_count == 6'd60);
EOF
)
export LINE LATE
awk '$0 == ENVIRON["LINE"] { print ENVIRON["LATE"]; found = 1; next } { print } END { exit !found }' "$1" >"$2" \
    || { echo "$0: no group_last assignment in $1" >&2; exit 1; }
