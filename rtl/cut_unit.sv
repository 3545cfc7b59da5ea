// Child address of an inner node from its two cuts of the key.
module cut_unit
  import sukhona_pkg::*;
(
  input  logic [127:94]    node,    // flag, base and cuts
  input  logic [KEY_W-1:0] key,
  input  logic [3:0]       depth,   // visits before this one
  output logic             leaf,
  output logic [8:0]       child,
  output logic             error
);

  function automatic logic [31:0] field_value(input logic [2:0] code, input logic [KEY_W-1:0] flow);
    case (code)
      3'd0: field_value = flow[KEY_SRC_IP +: 32];
      3'd1: field_value = flow[KEY_DST_IP +: 32];
      3'd2: field_value = {16'b0, flow[KEY_SRC_PORT +: 16]};
      3'd3: field_value = {16'b0, flow[KEY_DST_PORT +: 16]};
      3'd4: field_value = {24'b0, flow[KEY_PROTOCOL +: 8]};
      3'd5: field_value = {24'b0, flow[KEY_VPORT +: 8]};
      default: field_value = '0;
    endcase
  endfunction

  // Widths above 8 are taken as 8
  function automatic logic [3:0] clamp_width(input logic [3:0] width);
    clamp_width = width > 4'd8 ? 4'd8 : width;
  endfunction

  // Only the low 8 bits of the shifted field can survive the mask
  function automatic logic [7:0] cut_value(input logic [31:0] value, input logic [4:0] shift, input logic [3:0] width);
    logic [7:0] shifted;
    logic [7:0] mask;
    shifted = 8'(value >> shift);
    mask = 8'hff >> (4'd8 - width);
    cut_value = shifted & mask;
  endfunction

  // NODE FIELDS
  logic [8:0]  base;
  logic [31:0] value0;
  logic [31:0] value1;
  logic [3:0]  width0;
  logic [3:0]  width1;
  logic [7:0]  cut0;
  logic [7:0]  cut1;

  assign leaf = node[127];
  assign base = node[126:118];
  assign value0 = field_value(node[117:115], key);
  assign value1 = field_value(node[105:103], key);
  assign width0 = clamp_width(node[109:106]);
  assign width1 = clamp_width(node[97:94]);
  assign cut0 = cut_value(value0, node[114:110], width0);
  assign cut1 = cut_value(value1, node[102:98], width1);

  // CHILD ADDRESS
  logic [15:0] index;
  logic [9:0]  sum;
  logic        range_error;
  logic        depth_error;

  assign index = ({8'b0, cut1} << width0) | {8'b0, cut0};
  assign sum = {1'b0, base} + {1'b0, index[8:0]};
  assign range_error = index[15:9] != '0 || sum[9];
  assign depth_error = depth == 4'(DEPTH_LIMIT - 1);
  assign child = sum[8:0];
  assign error = !leaf && (range_error || depth_error);

endmodule
