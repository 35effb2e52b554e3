#!/bin/sh
# ============================================================================
# check_sources.sh  --  a derived copy against its checksum list
# ============================================================================
# scripts/release/check_sources.sh COPY SUMS
# Passes only when COPY holds exactly the files that SUMS lists, each with
# its listed SHA-256 sum: a changed, missing or extra file fails, and each
# is named. SUMS is in the format of sha256sum, with paths from COPY, and
# may carry comment lines that start with '#'.
# The copy is seen as the repository sees a checkout: a build folder or
# link named build at its top and __pycache__ folders are left out.
copy=$1
sums=$2
if [ ! -d "$copy" ] || [ ! -s "$sums" ]; then
  echo "release copy: FAIL, copy $copy or list $sums is missing"
  exit 1
fi
list=$(mktemp)
trap 'rm -f "$list"' EXIT
grep -v '^#' "$sums" > "$list"

status=0
listed=$(awk '{ print $2 }' "$list" | LC_ALL=C sort)
present=$(cd "$copy" && find . -path ./build -prune -o -name __pycache__ -prune -o ! -type d -print \
          | sed 's|^\./||' | LC_ALL=C sort)
for file in $(printf '%s\n' "$listed" "$present" | grep . | LC_ALL=C sort | uniq -u); do
  if printf '%s\n' "$listed" | grep -qxF "$file"; then
    echo "FAIL  missing from the copy: $file"
  else
    echo "FAIL  not in the list: $file"
  fi
  status=1
done
(cd "$copy" && sha256sum --check --strict "$list" 2>/dev/null) | grep -v ': OK$' | sed 's/^/FAIL  sum differs: /'
(cd "$copy" && sha256sum --check --strict --status "$list" 2>/dev/null) || status=1

count=$(printf '%s\n' "$listed" | grep -c .)
if [ $status -eq 0 ]; then
  echo "release copy: PASS, $count files equal to $sums"
else
  echo "release copy: FAIL, $copy differs from the $count files of $sums"
fi
exit $status
