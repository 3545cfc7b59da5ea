// Match of one rule against a key.
module rule_compare
  import sukhona_pkg::*;
(
  input  logic [127:0]     rule,
  input  logic [KEY_W-1:0] key,
  output logic             match
);

  // Top length bits of the address, so any length from 32 up is the whole
  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    for (int i = 0; i < 32; i++) begin
      prefix_mask[i] = length >= 6'(32 - i);
    end
  endfunction

  // RULE FIELDS
  logic [31:0] source_prefix;
  logic [31:0] destination_prefix;
  logic [5:0]  source_length;
  logic [5:0]  destination_length;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;
  logic [7:0]  virtual_port;

  assign source_prefix = rule[127:96];
  assign destination_prefix = rule[95:64];
  assign source_length = rule[63:58];
  assign destination_length = rule[57:52];
  assign source_port = rule[51:36];
  assign destination_port = rule[35:20];
  assign protocol = rule[19:12];
  assign virtual_port = rule[11:4];

  // FIELD MATCHES
  logic used;
  logic source_hit;
  logic destination_hit;
  logic source_port_hit;
  logic destination_port_hit;
  logic protocol_hit;
  logic virtual_port_hit;

  assign used = source_length <= 6'd32;
  assign source_hit = ((source_prefix ^ key[KEY_SRC_IP +: 32]) & prefix_mask(source_length)) == '0;
  assign destination_hit = ((destination_prefix ^ key[KEY_DST_IP +: 32]) & prefix_mask(destination_length)) == '0;
  assign source_port_hit = rule[3] || source_port == key[KEY_SRC_PORT +: 16];
  assign destination_port_hit = rule[2] || destination_port == key[KEY_DST_PORT +: 16];
  assign protocol_hit = rule[1] || protocol == key[KEY_PROTOCOL +: 8];
  assign virtual_port_hit = rule[0] || virtual_port == key[KEY_VPORT +: 8];

  assign match = used && source_hit && destination_hit && source_port_hit
                 && destination_port_hit && protocol_hit && virtual_port_hit;

endmodule
