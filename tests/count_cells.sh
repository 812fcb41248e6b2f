#!/usr/bin/env bash
# Trial synthesis cell count
#
# Usage: tests/count_cells.sh RULES [OUTPUT_DIR]
# Run from the repository root once the platform copy under build/platform exists.

set -euo pipefail

rules=${1:?usage: tests/count_cells.sh RULES [OUTPUT_DIR]}
output=${2:-build/count_cells/rules_$rules}
platform=build/platform/ihp-sg13g2
scripts=${FLOW_HOME:?FLOW_HOME is not set}/scripts

# Check the inputs
if ! [[ $rules =~ ^[0-9]+$ ]] || (( rules < 4 || rules > 12 )); then
  echo "count_cells: RULES must be 4 to 12, not $rules" >&2
  exit 1
fi
for file in design.json "$platform/config.mk" "$scripts/abc_speed.script"; do
  if [ ! -e "$file" ]; then
    echo "count_cells: missing $file (run from the repository root, with the platform copy built)" >&2
    exit 1
  fi
done
mkdir -p "$output"
echo "count_cells: RULES=$rules, writing $output"

# Write the Yosys script from design.json and the flow's mapping settings
python3 - "$output" "$platform" "$scripts" "$rules" <<'PYTHON'
import json, pathlib, re, sys

output, platform, scripts = (pathlib.Path(arg) for arg in sys.argv[1:4])
rules = sys.argv[4]
design = json.load(open("design.json"))
if design["top"] != "psi":
    sys.exit(f"count_cells: design.json names top {design['top']}, not psi")
missing = [name for name in design["files"] if not pathlib.Path(name).is_file()]
if missing:
    sys.exit("count_cells: missing sources " + " ".join(missing))

def settings(path):
    found = {}
    if path.is_file():
        text = re.sub(r"\\\n", " ", path.read_text())
        for match in re.finditer(r"^[ \t]*(?:export[ \t]+)?(\w+)[ \t]*(\+=|\?=|:=|=)(.*)$", text, re.M):
            name, operator, value = match.groups()
            if operator == "+=":
                found[name] = found.get(name, "") + " " + value
            elif operator != "?=" or name not in found:
                found[name] = value
    return found

platform_settings = settings(platform / "config.mk")
flow_settings = settings(pathlib.Path("flow/config.mk"))
dont_use = (platform_settings.get("DONT_USE_CELLS", "") + " " + flow_settings.get("DONT_USE_CELLS", "")).split()
dont_use = [cell for cell in dont_use if re.fullmatch(r"[\w*]+", cell)]
dont_use_args = " ".join(f"-dont_use {cell}" for cell in dont_use)
area = flow_settings.get("ABC_AREA", "0").strip() == "1"
abc_script = scripts / ("abc_area.script" if area else "abc_speed.script")

corner = "slow_1p08V_125C" if "SLOW_LIB_FILES" in flow_settings.get("LIB_FILES", "") else "typ_1p20V_25C"
stdcell = platform / "lib" / f"sg13g2_stdcell_{corner}.lib"
macros = sorted((platform / "lib").glob(f"RM_IHPSG13_*_{corner}.lib"))
print(f"count_cells: ABC script {abc_script.name}, {corner} library, {len(dont_use)} cells not used")
includes = " ".join(f"-I{name}" for name in design.get("inc") or [])
commands = [f"read_liberty -lib {stdcell}"]
commands += [f"read_liberty -lib {lib}" for lib in macros]
commands += [
    "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top psi "
    f"-G RULES={rules} {includes} {' '.join(design['files'])}",
    "setattr -unset init",
    "hierarchy -check -top psi",
    f"synth -top psi -run :fine -extra-map {scripts.parent}/platforms/common/lcu_kogge_stone.v",
    "synth -top psi -run fine:",
    "opt -purge",
    f"techmap -map {platform}/cells_latch.v",
    f"dfflibmap -liberty {stdcell} {dont_use_args}",
    "opt",
    "setundef -zero",
    f"abc -script {abc_script} -liberty {stdcell} {dont_use_args} -constr {output}/abc.constr -D 8700",
    "splitnets",
    "opt_clean -purge",
    "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
    "insbuf -buf sg13g2_buf_1 A X",
    "check -assert -mapped",
    f"write_json {output}/hierarchy.json",
    f"tee -q -o {output}/stat.txt stat -liberty {stdcell}",
    "flatten",
    "opt_clean -purge",
    f"write_verilog -noattr -nohex -nodec {output}/psi.v",
]
(output / "synth.ys").write_text("\n".join(commands) + "\n")
(output / "abc.constr").write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
PYTHON

# Synthesize
echo "count_cells: synthesizing, log in $output/yosys.log"
if ! yosys -q -l "$output/yosys.log" "$output/synth.ys" > /dev/null; then
  grep -E 'ERROR|rror:' "$output/yosys.log" | head -20 >&2 || true
  echo "count_cells: synthesis failed" >&2
  exit 1
fi

# Count cells by unit
echo "count_cells: counting cells by unit"
python3 - "$output" "$rules" <<'PYTHON'
import collections, json, re, sys

output, rules = sys.argv[1], int(sys.argv[2])
modules = {
    name: module
    for name, module in json.load(open(f"{output}/hierarchy.json"))["modules"].items()
    if "blackbox" not in module.get("attributes", {})
}
columns = ("logic", "flops", "buffers", "ties", "macros")

def add_cell(totals, name, where):
    if name.startswith("RM_IHPSG13_"):
        totals["macros"] += 1
    elif re.fullmatch(r"sg13g2_buf_\d+", name):
        totals["buffers"] += 1
    elif name in ("sg13g2_tiehi", "sg13g2_tielo"):
        totals["ties"] += 1
    elif name.startswith("sg13g2_"):
        totals["logic"] += 1
        if re.fullmatch(r"sg13g2_s?df\w+", name):
            totals["flops"] += 1
    else:
        sys.exit(f"count_cells: unmapped cell {name} in {where}")

def count(module):
    totals = collections.Counter()
    for cell in modules[module]["cells"].values():
        if cell["type"] in modules:
            totals.update(count(cell["type"]))
        else:
            add_cell(totals, cell["type"], module)
    return totals

# Take each instance of the top as a unit, with the rule slices as one row
units = {}
glue = collections.Counter()
for instance, cell in modules["psi"]["cells"].items():
    name = re.sub(r"^gen_rule\[\d+\]\.", "gen_rule[*].", instance.lstrip("\\"))
    if cell["type"] in modules:
        units.setdefault(name, []).append(count(cell["type"]))
    else:
        add_cell(glue, cell["type"], "psi")
if not any(name.startswith("gen_rule[*].") for name in units):
    sys.exit("count_cells: no gen_rule[*].u_slice instance was found")

rows = [(name, len(counts), sum(counts, collections.Counter())) for name, counts in units.items()]
rows.append(("top level", 1, glue))
grand = sum((total for _, _, total in rows), collections.Counter())
lines = [f"{'unit':32} {'copies':>6} " + " ".join(f"{column:>8}" for column in columns)]
for name, copies, total in rows:
    lines.append(f"{name:32} {copies:6} " + " ".join(f"{total[column]:8}" for column in columns))
lines.append(f"{'total':32} {'':6} " + " ".join(f"{grand[column]:8}" for column in columns))
lines.append(f"RULES={rules} logic_cells={grand['logic']} synth_cells={grand['logic'] + grand['buffers'] + grand['ties']}")
report = "\n".join(lines) + "\n"
open(f"{output}/cells.txt", "w").write(report)
print(report, end="")
PYTHON
echo "count_cells: done, table in $output/cells.txt"
