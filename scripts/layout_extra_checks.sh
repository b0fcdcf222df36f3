#!/usr/bin/env bash
# Layout checks outside sign-off, on the final GDS of both levels (the top's
# GDS holds the tiles and SRAMs):
#   antenna  the kit's antenna deck made stricter: a layer's metal counts in
#            a gate's ratio unless the net, as joined up to that layer,
#            already reaches a diode, where the kit's deck lets a diode that
#            only a higher metal joins protect the whole net; judged: no
#            marker passes
#   density  the kit's density rules; reported, since the block carries no
#            metal or active fill and the chip's fill is what must meet them
#   full     with FULL=1, the kit's whole deck without density on the top's
#            GDS as one layout; reported by rule and by the cell that holds
#            each marker (over an hour at four parts)
# usage: scripts/layout_extra_checks.sh OUT TILE_GDS TOP_GDS
# Ends non-zero when an antenna marker is found or any report cannot be read.
set -uo pipefail

out=$1
tile_gds=$2
top_gds=$3
drc_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
decks=$drc_dir/rule_decks
python=${PYTHON_EXE:-python3}
parts=${DRC_PARTS:-4}

for file in "$tile_gds" "$top_gds" "$decks/antenna.drc" "$drc_dir/run_drc.py"; do
  [ -f "$file" ] || { echo "layout checks: $file is missing"; exit 1; }
done
command -v klayout > /dev/null || { echo "layout checks: klayout is not installed"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
# The decks take a relative report path from the layout's own folder
out=$(cd "$out" && pwd)
summary=$out/summary.txt

# The stricter antenna deck, written from the kit's at run time: the net's
# diode flag is dropped, and each layer's ratio reads zero only where the
# net joined up to that layer reaches more than 0.16 um2 of diode
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$decks/antenna.drc" "$out/strict_antenna.drc"; then
  echo "layout checks: the antenna deck did not take the stricter rules" | tee -a "$summary"
  exit 1
fi

antenna() {
  klayout -b -r "$out/strict_antenna.drc" -rd input="$2" -rd topcell="$1" -rd report="$out/$1_antenna.lyrdb" \
    > "$out/$1_antenna.log" 2>&1
}

density() {
  "$python" "$drc_dir/run_drc.py" --path="$2" --topcell="$1" --density_only --density_thr=2 \
    --run_dir="$out/$1_density" > "$out/$1_density.log" 2>&1
}

full() {
  "$python" "$drc_dir/run_drc.py" --path="$2" --topcell="$1" --no_density --mp="$parts" \
    --run_dir="$out/$1_full" > "$out/$1_full.log" 2>&1
}

antenna rotation_tile "$tile_gds" &
antenna sunflower_pca "$top_gds" &
density rotation_tile "$tile_gds" &
density sunflower_pca "$top_gds" &
if [ "${FULL:-0}" = 1 ]; then
  full sunflower_pca "$top_gds" &
fi
wait

# Marker counts from the reports: by rule, and by the cell that holds them
"$python" - "$out" "${FULL:-0}" >> "$summary" <<'EOF'
import collections, glob, re, sys
import xml.etree.ElementTree as ET

out, full = sys.argv[1], sys.argv[2] == "1"
failed = False

def markers(path):
    root = ET.parse(path).getroot()
    cells = {c.findtext("name"): c.findtext("variant") or "" for c in root.iter("cell")}
    by_rule = collections.Counter()
    by_cell = collections.Counter()
    for item in root.iter("item"):
        by_rule[item.findtext("category").strip("'")] += 1
        by_cell[item.findtext("cell")] += 1
    return by_rule, by_cell

for level in ("rotation_tile", "sunflower_pca"):
    path = f"{out}/{level}_antenna.lyrdb"
    try:
        by_rule, _ = markers(path)
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna {level}: report not read ({error})")
        failed = True
        continue
    total = sum(by_rule.values())
    print(f"{'PASS' if total == 0 else 'FAIL'} antenna {level}: {total} markers"
          + "".join(f", {rule} {count}" for rule, count in sorted(by_rule.items())))
    failed |= total != 0

line = re.compile(r":\s+(\S+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]")
for level in ("rotation_tile", "sunflower_pca"):
    logs = glob.glob(f"{out}/{level}_density/*.log")
    figures = [line.search(text) for path in logs for text in open(path)]
    figures = [match for match in figures if match]
    if not figures:
        print(f"FAIL density {level}: no density report read")
        failed = True
        continue
    print(f"REPORT density {level} (no fill in the block):")
    for match in figures:
        print(f"  {match.group(1):10} {float(match.group(2)):6.2f}%  [{match.group(3)}]")

if full:
    paths = glob.glob(f"{out}/sunflower_pca_full/*.lyrdb")
    if not paths:
        print("FAIL full deck sunflower_pca: no report read")
        failed = True
    else:
        by_rule = collections.Counter()
        by_cell = collections.Counter()
        for path in paths:
            rules, cells = markers(path)
            by_rule.update(rules)
            by_cell.update(cells)
        print(f"REPORT full deck sunflower_pca: {sum(by_rule.values())} markers")
        for rule, count in sorted(by_rule.items()):
            print(f"  rule {rule}: {count}")
        for cell, count in sorted(by_cell.items()):
            print(f"  in cell {cell}: {count}")

print("LAYOUT CHECKS " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
EOF
status=$?
cat "$summary"
exit $status
