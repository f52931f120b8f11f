#!/bin/bash
# Rebuild a release from its own commit: export the commit into OUT, run that commit's `make release` there, then
# compare the export's copy of the locked limits with this checkout's copy and each final DEF with its recorded hash,
# in full. The export has no locked limits beside it, so the sign-off reports its lock check as not applicable.
#   rebuild.sh VERSION OUT            export, build and compare
#   rebuild.sh --compare VERSION OUT  compare an export that is already built
# The script fails if the export cannot be made, if make fails, if the limits differ, or if a DEF is missing or
# has another hash.
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
table=${RELEASES_TABLE:-$here/releases/releases.txt}
compare_only=0
if [ "${1:-}" = "--compare" ]; then compare_only=1; shift; fi
version=${1:?version}
out=${2:?output folder}

line=$(grep -v '^#' "$table" | awk -v v="$version" '$1 == v')
if [ -z "$line" ]; then echo "FAIL rebuild: release $version is not in $table"; exit 1; fi
commit=$(echo "$line" | awk '{print $2}')
status=0

if [ $compare_only = 0 ]; then
    rm -rf "$out"
    mkdir -p "$out"
    if ! git -C "$here" archive "$commit" | tar -x -C "$out"; then
        echo "FAIL rebuild: commit $commit cannot be exported"; exit 1
    fi
    echo "rebuild: release $version, commit $(git -C "$here" rev-parse "$commit"), in $out"
    start=$(date +%s)
    if (cd "$out" && make release) > "$out/release.log" 2>&1; then
        echo "PASS make release of $commit ($(( ($(date +%s) - start) / 60 )) min, log $out/release.log)"
    else
        echo "FAIL make release of $commit (log $out/release.log)"; status=1
    fi
    grep -E "^(SIGNOFF|PASS|FAIL|  *(PASS|FAIL|N/A)) " "$out/release.log" | grep -E "SIGNOFF|FAIL" || true
fi

limits=signoff/cirebon_ibuf.limits.toml
if [ ! -f "$out/$limits" ]; then
    echo "FAIL limits: $out/$limits is missing"; status=1
elif cmp -s "$here/$limits" "$out/$limits"; then
    echo "PASS limits: the export's copy equals this checkout's"
else
    echo "FAIL limits: the export's copy differs from this checkout's"; status=1
fi

for pair in $(echo "$line" | cut -d' ' -f3-); do
    path=${pair%%=*}; want=${pair#*=}
    if [ ! -f "$out/$path" ]; then
        echo "FAIL hash: $path is missing"; status=1; continue
    fi
    got=$(sha256sum "$out/$path" | cut -d' ' -f1)
    if [ "$got" = "$want" ]; then
        echo "PASS hash: $path sha256 $got"
    else
        echo "FAIL hash: $path sha256 $got, recorded $want"; status=1
    fi
done
exit $status
