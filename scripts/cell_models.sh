#!/bin/bash
# ----------------------------------------------------------------------
# cell_models.sh    Four-state Icarus models of a netlist's cells
# ----------------------------------------------------------------------

# cell_models.sh NETLIST OUT_FOLDER writes OUT_FOLDER/sequential.v and
# OUT_FOLDER/cells.v, to be compiled first and in that order.
set -euo pipefail

netlist=${1:?netlist}
out=${2:?output folder}
[ -f "$netlist" ] || { echo "cell_models.sh: no netlist $netlist" >&2; exit 1; }
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# ----------------------------------------------------------------------
# Combinational cells
# ----------------------------------------------------------------------

# Yosys writes each Liberty function as gates. For every function in
# these libraries the gates give an unknown output exactly where the
# cell would, so the models add no pessimism inside a cell.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)"
  done
done
yosys -q -l "$out/cells.log" -p "
  $(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done)
  write_verilog -noattr $out/cells.v"

# ----------------------------------------------------------------------
# Sequential cells
# ----------------------------------------------------------------------

# Every state starts unknown and leaves it only on a known clock edge
# or a known reset. An edge or enable that is itself unknown keeps the
# state only where the data already equals it. The outputs move 1 ps
# after the clock, so that flops behind a deeper branch of the
# zero-delay clock tree still capture the old data.
{
  cat <<'EOF'
`timescale 1ps/1ps

primitive udp_flop (q, clock, data);
  output q;
  reg    q;
  input  clock, data;
  table
  // clock  data : q : q+
     (01)   0    : ? : 0 ;
     (01)   1    : ? : 1 ;
     (0x)   0    : 0 : 0 ;
     (0x)   1    : 1 : 1 ;
     (x1)   0    : 0 : 0 ;
     (x1)   1    : 1 : 1 ;
     (?0)   ?    : ? : - ;
     (1x)   ?    : ? : - ;
     ?      *    : ? : - ;
  endtable
endprimitive

// Set wins over reset, as in the Liberty (clear_preset_var1 L on IQN)
primitive udp_flop_reset (q, clock, data, reset_n, set_n);
  output q;
  reg    q;
  input  clock, data, reset_n, set_n;
  table
  // clock  data  reset_n  set_n : q : q+

  // set and reset
     ?      ?     ?        0     : ? : 1 ;
     ?      ?     0        1     : ? : 0 ;

  // unknown reset or set that cannot change q
     ?      0     x        1     : 0 : 0 ;
     ?      ?     (?x)     1     : 0 : 0 ;
     ?      *     x        1     : 0 : 0 ;
     (?0)   ?     x        1     : 0 : 0 ;
     (1x)   ?     x        1     : 0 : 0 ;
     ?      1     1        x     : 1 : 1 ;
     ?      ?     1        (?x)  : 1 : 1 ;
     ?      *     1        x     : 1 : 1 ;
     (?0)   ?     1        x     : 1 : 1 ;
     (1x)   ?     1        x     : 1 : 1 ;

  // release
     ?      ?     (?1)     1     : ? : - ;
     ?      ?     1        (?1)  : ? : - ;

  // clocked
     (01)   0     1        1     : ? : 0 ;
     (01)   1     1        1     : ? : 1 ;
     (0x)   0     1        1     : 0 : 0 ;
     (0x)   1     1        1     : 1 : 1 ;
     (x1)   0     1        1     : 0 : 0 ;
     (x1)   1     1        1     : 1 : 1 ;
     (?0)   ?     1        1     : ? : - ;
     (1x)   ?     1        1     : ? : - ;
     ?      *     1        1     : ? : - ;
  endtable
endprimitive

primitive udp_latch (q, enable, data);
  output q;
  reg    q;
  input  enable, data;
  table
  // enable  data : q : q+
     1       0    : ? : 0 ;
     1       1    : ? : 1 ;
     x       0    : 0 : 0 ;
     x       1    : 1 : 1 ;
     0       ?    : ? : - ;
  endtable
endprimitive
EOF

  for cell in $(grep -oE '^\s*(SDF[HL]|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)\w+' "$netlist" | sort -u); do
    echo
    case $cell in
      TAPCELL*|FILLER*|DECAP*)
        echo "module $cell ();"
        echo "endmodule" ;;
      SDFH*)
        echo "module $cell (input CLK, D, SE, SI, output QN);"
        echo "  wire state;"
        echo "  udp_flop #1 flop (state, CLK, SE ? SI : D);"
        echo "  assign QN = !state;"
        echo "endmodule" ;;
      SDFL*)
        echo "module $cell (input CLK, D, SE, SI, output QN);"
        echo "  wire state;"
        echo "  udp_flop #1 flop (state, !CLK, SE ? SI : D);"
        echo "  assign QN = !state;"
        echo "endmodule" ;;
      DFFASRHQN*)
        echo "module $cell (input CLK, D, RESETN, SETN, output QN);"
        echo "  wire state;"
        echo "  udp_flop_reset #1 flop (state, CLK, D, RESETN, SETN);"
        echo "  assign QN = !state;"
        echo "endmodule" ;;
      DFFHQN*)
        echo "module $cell (input CLK, D, output QN);"
        echo "  wire state;"
        echo "  udp_flop #1 flop (state, CLK, D);"
        echo "  assign QN = !state;"
        echo "endmodule" ;;
      DFFLQN*)
        echo "module $cell (input CLK, D, output QN);"
        echo "  wire state;"
        echo "  udp_flop #1 flop (state, !CLK, D);"
        echo "  assign QN = !state;"
        echo "endmodule" ;;
      DFFHQ*)
        echo "module $cell (input CLK, D, output Q);"
        echo "  udp_flop #1 flop (Q, CLK, D);"
        echo "endmodule" ;;
      DFFLQ*)
        echo "module $cell (input CLK, D, output Q);"
        echo "  udp_flop #1 flop (Q, !CLK, D);"
        echo "endmodule" ;;
      DHL*)
        echo "module $cell (input CLK, D, output Q);"
        echo "  udp_latch #1 latch (Q, CLK, D);"
        echo "endmodule" ;;
      DLL*)
        echo "module $cell (input CLK, D, output Q);"
        echo "  udp_latch #1 latch (Q, !CLK, D);"
        echo "endmodule" ;;
      ICG*)
        echo "module $cell (input CLK, ENA, SE, output GCLK);"
        echo "  wire enable;"
        echo "  udp_latch latch (enable, !CLK, ENA | SE);"
        echo "  assign GCLK = CLK & enable;"
        echo "endmodule" ;;
      *)
        echo "cell_models.sh: no model for $cell" >&2
        exit 1 ;;
    esac
  done
} > "$out/sequential.v"
