#!/usr/bin/env bash
# ----------------------------------------------------------------------
# kit_update_cases.sh    Kit update and don't-use audit on bad inputs
# ----------------------------------------------------------------------

set -euo pipefail

script=$(dirname "$0")/kit_update.py
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

pass() { echo "PASS  $1"; }
fail() { echo "FAIL  $1"; failures=$((failures + 1)); }

# Platform folder of links to the installed kit, for editing one file
link_kit() {
    mkdir -p "$1/lib/NLDM"
    ln -s "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$1/"
    ln -s "$kit"/lib/NLDM/*.lib "$kit"/lib/NLDM/*.lib.gz "$1/lib/NLDM/"
}

# Run on a bad kit; passes when the script stops with the message
expect_error() {
    local name=$1 platform=$2 message=$3
    local status=0
    python3 "$script" "$work/$name.out" --platform "$platform" \
        > "$work/$name.log" 2>&1 || status=$?
    if [[ $status -ne 0 ]] && grep -qF -- "$message" "$work/$name.log" \
        && [[ ! -e "$work/$name.out" ]]; then
        pass "$name: exit $status, $(grep 'error:' "$work/$name.log")"
    else
        fail "$name: exit $status, expected '$message'"
        cat "$work/$name.log"
    fi
}

# ----------------------------------------------------------------------
# Bad kits
# ----------------------------------------------------------------------

# One banned cell deleted from one Liberty file
lib=asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
link_kit "$work/no_cell"
rm "$work/no_cell/lib/NLDM/$lib"
zcat "$kit/lib/NLDM/$lib" \
    | awk '/^  cell \(AOI333xp33_ASAP7_75t_L\)/ { skip = 1; next }
           skip && /^(  cell \(|})/ { skip = 0 }
           !skip' \
    | gzip > "$work/no_cell/lib/NLDM/$lib"
expect_error no_cell "$work/no_cell" "$lib: banned cell AOI333xp33_ASAP7_75t_L not found"

# Layer RC without M3
link_kit "$work/no_m3"
rm "$work/no_m3/setRC.tcl"
grep -v -- '-layer M3 ' "$kit/setRC.tcl" > "$work/no_m3/setRC.tcl"
expect_error no_m3 "$work/no_m3" "no capacitance for M3"

# Rules without Metal 4 UNDER 6
link_kit "$work/no_section"
rm "$work/no_section/rcx_patterns.rules"
sed 's/^Metal 4 UNDER 6$/Metal 4 UNDER 66/' "$kit/rcx_patterns.rules" \
    > "$work/no_section/rcx_patterns.rules"
expect_error no_section "$work/no_section" "expected sections missing: Metal 4 UNDER 6"

# ----------------------------------------------------------------------
# Installed kit
# ----------------------------------------------------------------------

out=$work/kit
python3 "$script" "$out" > "$work/kit.log"
tail -1 "$work/kit.log"

check() {
    local name=$1 file=$2 text=$3
    if grep -qxF -- "$text" "$file"; then pass "$name"; else fail "$name: no line '$text'"; fi
}

check "M1 placeholder"  "$out/setRC.tcl" \
    "set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.1e-10"
check "M3 capacitance"  "$out/setRC.tcl" \
    "set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.693505E-01"
check "M7 capacitance"  "$out/setRC.tcl" \
    "set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.61733E-01"
check "signal wire"     "$out/setRC.tcl" \
    "set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.906553E-01"
check "M1 rules"        "$out/rcx_patterns.rules" \
    "0.018 1.0446436e-04 1.664641e-05 0.0156435"

# RESOVER and M8 to M10 tables stay as installed
for section in "Metal 3 RESOVER 0" "Metal 8 OVER 0" "Metal 9 UNDER 10"; do
    if cmp -s <(sed -n "/^$section\$/,/^END DIST/p" "$kit/rcx_patterns.rules") \
              <(sed -n "/^$section\$/,/^END DIST/p" "$out/rcx_patterns.rules"); then
        pass "$section unchanged"
    else
        fail "$section changed"
    fi
done

# Two dont_use lines added, nothing else
lib=asap7sc7p5t_SIMPLE_SRAM_TT_nldm_211120.lib.gz
added=$(diff <(zcat "$kit/lib/NLDM/$lib") <(zcat "$out/lib/NLDM/$lib") | grep -c '^>' || true)
removed=$(diff <(zcat "$kit/lib/NLDM/$lib") <(zcat "$out/lib/NLDM/$lib") | grep -c '^<' || true)
after=$(zcat "$out/lib/NLDM/$lib" | grep -A1 -F 'cell (XOR2xp5_ASAP7_75t_SRAM) {' | tail -1)
if [[ $added -eq 2 && $removed -eq 0 && $after == "    dont_use : true;" ]]; then
    pass "$lib: 2 lines added"
else
    fail "$lib: $added lines added, $removed removed, '$after' after XOR2xp5"
fi

names=$(grep -c '_ASAP7_75t_' "$out/dont_use.mk")
if [[ $names -eq 16 ]]; then pass "dont_use.mk: 16 cells"; else fail "dont_use.mk: $names cells"; fi

# A second run starts from the installed kit again
(cd "$out" && find . -type f -exec sha256sum {} + | sort -k2) > "$work/first.sha"
python3 "$script" "$out" > /dev/null
if cmp -s "$work/first.sha" <(cd "$out" && find . -type f -exec sha256sum {} + | sort -k2); then
    pass "second run gives the same files"
else
    fail "second run differs"
fi

# ----------------------------------------------------------------------
# Don't-use audit
# ----------------------------------------------------------------------

# A small netlist with one NAND2x1p5 must fail the audit against the
# flow's list (AUDIT_DONT_USE, set by eco.mk). The same netlist with a
# NAND2x2 must pass, beside a scan flop, a clock gate and a hold buffer.
audit=$(dirname "$0")/audit_banned.py

audit_netlist() {
    cat > "$1" <<EOF
module audit_case (a, b, clk, enable, scan_en, y, q);
  input a;
  input b;
  input clk;
  input enable;
  input scan_en;
  output y;
  output q;
  wire nand_out;
  wire hold_out;
  wire gated_clk;
  $2 u_nand (.A(a), .B(b), .Y(nand_out));
  HB1xp67_ASAP7_75t_R u_hold (.A(nand_out), .Y(hold_out));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(hold_out), .SE(scan_en), .SI(a), .QN(q));
  assign y = nand_out;
endmodule
EOF
}

run_audit() {
    python3 "$audit" "$work/$1.v" --flow-dont-use "$AUDIT_DONT_USE" \
        --kit-list "$out/dont_use.mk" > "$work/$1.log" 2>&1
}

if [[ -z ${AUDIT_DONT_USE:-} ]]; then
    fail "audit: AUDIT_DONT_USE is not set, so the cases cannot run"
else
    audit_netlist "$work/audit_barred.v" NAND2x1p5_ASAP7_75t_R
    status=0
    run_audit audit_barred || status=$?
    if [[ $status -ne 0 ]] && grep -qF "FAIL NAND2x1p5_ASAP7_75t_R: 1 instance" "$work/audit_barred.log"; then
        pass "audit, NAND2x1p5: exit $status, $(grep '^FAIL' "$work/audit_barred.log")"
    else
        fail "audit, NAND2x1p5: exit $status, expected 'FAIL NAND2x1p5_ASAP7_75t_R: 1 instance'"
        cat "$work/audit_barred.log"
    fi

    audit_netlist "$work/audit_clean.v" NAND2x2_ASAP7_75t_R
    status=0
    run_audit audit_clean || status=$?
    if [[ $status -eq 0 ]]; then
        pass "audit, NAND2x2 with scan flop, clock gate and hold buffer: $(tail -1 "$work/audit_clean.log")"
    else
        fail "audit, NAND2x2 with scan flop, clock gate and hold buffer: exit $status"
        cat "$work/audit_clean.log"
    fi
fi

echo "$failures failed"
[[ $failures -eq 0 ]]
