#!/bin/bash
set -euo pipefail
views=${1:?usage: scripts/views_manifest.sh VIEWS_FOLDER [RUN]}
run=${2:-${RUN:-}}
repo=$(cd "$(dirname "$0")/.." && pwd)
manifest=$views/MANIFEST
rm -f "$manifest" "$manifest.partial"

if [ -z "$run" ]; then
  echo "views_manifest: name the sign-off run that the views come from (RUN=...)" >&2
  exit 1
fi
commit=$(git -C "$repo" rev-parse HEAD)
changes=$(git -C "$repo" status --porcelain | wc -l)
if [ "$changes" -eq 0 ]; then
  tree="clean"
else
  tree="dirty, $changes paths modified or untracked"
fi

# expected views: file, level, kind, generator
release=${RELEASE:-1.2}
expected=()
for level in hpt_lane hpt_top; do
  abstract="make views (flow/abstract.tcl)"
  layout="make final-$level"
  extraction="make signoff (signoff run signoff/$level.toml, its extraction)"
  pins="make views (scripts/pin_table.tcl)"
  [ $level = hpt_lane ] && abstract="make abstract-hpt_lane (flow/abstract.tcl)"
  expected+=("$level.gds|$level|GDS|$layout (flow/gds.sh)")
  expected+=("$level.lef|$level|LEF|$abstract")
  for corner in slow typical fast; do
    expected+=("${level}_$corner.lib|$level|Liberty $corner|$abstract")
  done
  expected+=("$level.v|$level|netlist|$layout (flow/finish.tcl)")
  for corner in slow typical fast; do
    expected+=("${level}_$corner.spef|$level|SPEF $corner|$extraction")
  done
  for mode in func shift; do
    expected+=("${level}_$mode.sdc|$level|SDC $mode|constraints/${level}_$mode.sdc (by hand)")
  done
  expected+=("${level}_pins.csv|$level|pin table|$pins")
done

# every expected view present and not empty, and nothing else in the folder
failures=()
names=()
for entry in "${expected[@]}"; do
  name=${entry%%|*}
  names+=("$name")
  if [ ! -f "$views/$name" ]; then
    failures+=("$name is missing")
  elif [ ! -s "$views/$name" ]; then
    failures+=("$name is empty")
  fi
done
if [ -d "$views" ]; then
  for path in "$views"/*; do
    [ -e "$path" ] || continue
    name=$(basename "$path")
    if [[ ! " ${names[*]} " == *" $name "* ]]; then
      failures+=("$name is not a hand-off view")
    fi
  done
else
  failures+=("no folder $views")
fi
if [ ${#failures[@]} -gt 0 ]; then
  printf 'views_manifest: %s\n' "${failures[@]}" >&2
  echo "views_manifest: no manifest written for $views" >&2
  exit 1
fi

{
  echo "Hand-off views of release $release, hpt_lane and hpt_top, listed by scripts/views_manifest.sh"
  echo
  echo "commit        $commit"
  echo "working tree  $tree"
  echo "sign-off run  $run"
  echo
  printf '%-22s %-9s %-16s %-45s %s\n' file level kind generator sha256
  for entry in "${expected[@]}"; do
    IFS='|' read -r name level kind generator <<< "$entry"
    sum=$(sha256sum "$views/$name" | cut -d' ' -f1)
    printf '%-22s %-9s %-16s %-45s %s\n' "$name" "$level" "$kind" "$generator" "$sum"
  done
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"
echo "views_manifest: ${#expected[@]} views of commit ${commit:0:7} ($tree) in $manifest"
