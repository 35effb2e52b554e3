#!/bin/sh
# ============================================================================
# check_sources.sh  --  a derived source copy against its checksum list
# ============================================================================
# scripts/release/check_sources.sh COPY SUMS
# Passes only when COPY holds exactly the files that SUMS lists, each with
# its listed SHA-256 sum: a changed, missing or extra file fails, and each
# is named. SUMS is in the format of sha256sum, with paths from COPY.
copy=$1
sums=$2
if [ ! -d "$copy" ] || [ ! -s "$sums" ]; then
  echo "release sources: FAIL, copy $copy or list $sums is missing"
  exit 1
fi
sums=$(cd "$(dirname "$sums")" && pwd)/$(basename "$sums")
status=0
listed=$(awk '{ print $2 }' "$sums" | sort)
present=$(cd "$copy" && find rtl tb model design.json -type f 2>/dev/null | sort)
for file in $(printf '%s\n' "$listed" "$present" | sort | uniq -u); do
  if printf '%s\n' "$listed" | grep -qx "$file"; then
    echo "FAIL  missing from the copy: $file"
  else
    echo "FAIL  not in the list: $file"
  fi
  status=1
done
(cd "$copy" && sha256sum --check --strict "$sums" 2>/dev/null) | grep -v ': OK$' | sed 's/^/FAIL  sum differs: /'
(cd "$copy" && sha256sum --check --strict --status "$sums" 2>/dev/null) || status=1
count=$(printf '%s\n' "$listed" | grep -c .)
if [ $status -eq 0 ]; then
  echo "release sources: PASS, $count files equal to the list"
else
  echo "release sources: FAIL, the copy differs from the list of $count files"
fi
exit $status
