# ==============================================================================
# bench_build.sh : Verilator build of the bench, as sign-off's bench builds it
# ==============================================================================
# Sourced by start_state.sh and stash_depth.sh, which define fail() and $work.
# bench_build [FILE=REPLACEMENT ...] builds $work/obj/bench from design.json's
# RTL and bench files, each FILE named there replaced by REPLACEMENT, and sets
# $period to the clk_core period in ns.

bench_build() {
  local replacements=("$@")
  local sources cells models top

  # ----------------------------------------------------------------------------
  # Sources and models
  # ----------------------------------------------------------------------------
  read -r -a sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))') || fail "design.json could not be read"
  top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
  period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

  local pair name found i
  for pair in "${replacements[@]}"; do
    name="${pair%%=*}"
    found=0
    for i in "${!sources[@]}"; do
      if [ "${sources[$i]}" = "$name" ]; then
        sources[$i]="${pair#*=}"
        found=1
      fi
    done
    [ "$found" -eq 1 ] || fail "$name is not among design.json's files"
  done

  # The RTL instantiates one kit cell, the clock gate, which is modelled here
  # as sign-off models it from Liberty.
  cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "${sources[@]}" | sort -u | tr '\n' ' ')
  [ "$cells" = "ICGx1_ASAP7_75t_L " ] || fail "kit cells in the sources other than the clock gate: $cells"

  # The fakeram models OR each write into the old word, which sign-off corrects
  # so that a write stores its data.
  models="$work/models.sv"
  {
    for name in fakeram7_256x32 fakeram_256x128 fakeram_256x64; do
      echo '`timescale 1ns/1ps'
      sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$FLOW_HOME/platforms/asap7/verilog/$name.v"
    done
    cat <<'MODELS'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODELS
  } > "$models"
  [ "$(grep -c 'mem\[addr_in\] <= *(\?wd_in)\? *;' "$models")" -eq 3 ] || fail "write line of a fakeram model not found"

  # ----------------------------------------------------------------------------
  # Build
  # ----------------------------------------------------------------------------
  # Flags as in sign-off's bench build. Assertions are compiled in and stay on
  # from time 0, since no +verilator+noassert is given at run time.
  rm -rf "$work/obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -Itb -Irtl -I. "$models" "${sources[@]}" > "$work/build.log" 2>&1 ||
    { grep -m 5 '%Error' "$work/build.log"; fail "verilator could not build the bench"; }

  # The bench's tasks are inlined into one long process. Optimising it takes
  # many minutes, so it is moved to a file of its own and compiled plainly, as
  # sign-off does.
  python3 - "$work/obj" <<'SPLIT' || fail "the long processes could not be set aside"
import re, sys
from pathlib import Path
folder = Path(sys.argv[1])
function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
for file in sorted(folder.glob("Vbench___024root__*.cpp")):
    text = file.read_text(errors="surrogateescape")
    long = [match for match in function.finditer(text)
            if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
    declarations = function.sub(r"\1;\n", text) if long else ""
    for number, match in enumerate(long):
        text = text.replace(match[0], match[1] + ";\n")
        file.write_text(text, errors="surrogateescape")
        (folder / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
        with open(folder / "Vbench_classes.mk", "a") as rules:
            rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")
SPLIT

  MAKEFLAGS= make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$work/compile.log" 2>&1 || { tail -5 "$work/compile.log"; fail "the bench did not compile"; }
  [ -x "$work/obj/bench" ] || fail "no bench program built"
}

# bench_run LOG ARG...: runs the built bench with ARGs and the clk_core
# period, its output in LOG, and gives bench_verdict's answer.
bench_run() {
  local log="$1"
  shift
  prlimit --core=0 --stack=1000000000 "$work/obj/bench" "$@" +period_ns="$period" > "$log" 2>&1
  bench_verdict "$log" "$?"
}

# bench_verdict LOG STATUS: 0 when the run exited 0 with BENCH PASS as the
# bench's last line and no error; else prints the first error and returns 1.
bench_verdict() {
  local log="$1" status="$2" last error
  # The bench's last line comes before Verilator's own report
  last=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE \|^$' | tail -n 1)
  error=$(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$log")
  if [ "$status" -eq 0 ] && [ -z "$error" ] && [ "$last" = "BENCH PASS" ]; then
    return 0
  fi
  echo "exit $status  ${error:-no BENCH PASS line}"
  return 1
}
