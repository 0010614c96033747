#!/bin/sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# CASES
cat > "$work/placed.v" <<'EOF'
module cse (a, y);
    input a;
    output y;
    wire n1;
    BUFx4_ASAP7_75t_L input1 (.A(a), .Y(n1));
    fakeram7_256x34 \gen_bank[0].u_macro  (.clk(a));
    NAND2xp5_ASAP7_75t_R \u_formatter.sum[4]  (.A(n1), .B(n1), .Y(y));
    TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
EOF
cat > "$work/routed.v" <<'EOF'
module cse (a, y);
    input a;
    output y;
    wire n1, n2;
    BUFx4_ASAP7_75t_L input1 (.A(a), .Y(n1));
    fakeram7_256x34 \gen_bank[0].u_macro  (.clk(a));
    NAND2xp5_ASAP7_75t_R \u_formatter.sum[4]  (.A(n1), .B(n2), .Y(y));
    BUFx12f_ASAP7_75t_L clkbuf_0_core_clk (.A(a), .Y(n2));
    HB1xp67_ASAP7_75t_R hold7 (.A(n1), .Y(n2));
    TAPCELL_ASAP7_75t_L TAP_0 ();
    FILLER_ASAP7_75t_L FILLER_0 ();
endmodule
EOF
sed '/NAND2/d' "$work/routed.v" > "$work/cut.v"
sed '/fakeram/d' "$work/routed.v" > "$work/lost.v"
sed 's/hold7/input1/' "$work/routed.v" > "$work/twice.v"
printf 'module cse (a);\n    input a;\nendmodule\n' > "$work/empty.v"
head -5 "$work/routed.v" > "$work/truncated.v"

# name|exit|a line of the output|arguments
status=0
while IFS='|' read -r name want expected arguments; do
    output=$(eval "scripts/stage_cells.py --macro fakeram7_256x34 $arguments" 2>&1)
    code=$?
    if [ $code -ne "$want" ] || ! printf '%s\n' "$output" | grep -qxF "$expected"; then
        echo "FAIL $name: exit $code, expected '$expected', got:"
        printf '%s\n' "$output"
        status=1
    else
        echo "pass $name: $expected"
    fi
done <<EOF
two stages|0|STAGE CELLS: 3 to 5 cells over 1 stages, 4 standard cells and 1 memories at the end, tap and filler cells not counted|place=$work/placed.v route=$work/routed.v
added kinds|0|route	5	2	0	+2	2	+1	+1	+0	+0	+0	+0|place=$work/placed.v route=$work/routed.v
logic removed|0|cut	4	0	1	-1	2	+0	+0	+0	+0	+0	-1|route=$work/routed.v cut=$work/cut.v
instance twice|1|FAIL $work/twice.v: instance input1 appears twice|place=$work/placed.v twice=$work/twice.v
no cells|1|FAIL $work/empty.v: no cells|place=$work/placed.v empty=$work/empty.v
cut short|1|FAIL $work/truncated.v: cut short, no endmodule|place=$work/placed.v cut=$work/truncated.v
memory lost|1|FAIL lost: memories added or removed|place=$work/placed.v lost=$work/lost.v
missing file|1|FAIL $work/none.v: No such file or directory|place=$work/placed.v none=$work/none.v
one stage|1|FAIL at least two stages are needed|place=$work/placed.v
no stage name|1|FAIL $work/routed.v: expected STAGE=NETLIST|place=$work/placed.v $work/routed.v
EOF
exit $status
