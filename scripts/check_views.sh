#!/usr/bin/env bash
# Hand-off views: each file present, not empty and of its kind
#
#   scripts/check_views.sh FILE...
set -uo pipefail

if [ $# -eq 0 ]; then
    echo "usage: $0 FILE..." >&2
    exit 2
fi

failed=0
fail() {
    echo "FAIL views: $1"
    failed=$((failed + 1))
}

for file in "$@"; do
    before=$failed
    if [ ! -e "$file" ]; then
        fail "$file is missing"
        continue
    fi
    if [ ! -s "$file" ]; then
        fail "$file is empty"
        continue
    fi
    case "$file" in
        *.gds)
            # A GDS stream opens with a HEADER record: length 6, type 0x0002
            [ "$(head -c 4 "$file" | od -An -tx1 | tr -d ' \n')" = 00060002 ] || fail "$file is not a GDS stream"
            ;;
        *.spef)
            head -1 "$file" | grep -q '^\*SPEF' || fail "$file has no SPEF header"
            grep -q -m1 '^\*D_NET' "$file" || fail "$file has no nets"
            ;;
        *.v)
            grep -q -m1 '^module delgany' "$file" || fail "$file has no module delgany"
            [ "$(tail -n 1 "$file")" = endmodule ] || fail "$file does not end with endmodule"
            ;;
        *.lef)
            grep -q '^MACRO delgany' "$file" || fail "$file has no MACRO delgany"
            grep -q '^END LIBRARY' "$file" || fail "$file does not end with END LIBRARY"
            ;;
        *.lib)
            head -1 "$file" | grep -q '^library (' || fail "$file does not start with a library group"
            grep -q 'cell ("*delgany"*)' "$file" || fail "$file has no cell delgany"
            ;;
        *.sdc)
            grep -qE '^(create_clock|source) ' "$file" || fail "$file neither creates a clock nor reads constraints"
            ;;
        *.csv)
            grep -q '^pad,side,order,' "$file" || fail "$file has no pad list header"
            ;;
    esac
    if [ "$failed" -eq "$before" ]; then
        echo "ok   $(du -h "$file" | cut -f1)	$file"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL views: $failed of $# files"
    exit 1
fi
echo "views: $# checked"
