// Unit test helpers

package rxa_unit_pkg;

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, SYNC_CONTROL};
  localparam logic [7:0] ORDERED_SET_TYPE = 8'h4B;

  // Block types that the 4-bit code can restore, code 1 first. The code is
  // the low nibble of the type, the first four bits sent.
  localparam logic [14:0][7:0] BLOCK_TYPES = {
    8'hFF, 8'h1E, 8'h2D, 8'hCC, 8'h4B, 8'hAA, 8'h99, 8'h78,
    8'h87, 8'h66, 8'h55, 8'hB4, 8'h33, 8'hD2, 8'hE1
  };

  function automatic logic [7:0] type_of_code(input logic [3:0] code);
    return BLOCK_TYPES[code - 4'd1];
  endfunction

  // Transcode four 64b/66b blocks into one 257-bit block
  function automatic logic [256:0] encode(input logic [3:0][65:0] blocks);
    logic [256:0] packed_block;
    logic         all_data;
    logic         seen_control;
    int           position;

    packed_block = '0;
    all_data = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (blocks[i][1:0] != SYNC_DATA) begin
        all_data = 1'b0;
      end
    end

    if (all_data) begin
      packed_block[0] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        packed_block[64*i+1 +: 64] = blocks[i][65:2];
      end
    end else begin
      seen_control = 1'b0;
      position = 5;
      for (int i = 0; i < 4; i++) begin
        packed_block[1+i] = blocks[i][1:0] == SYNC_DATA;
        if (blocks[i][1:0] != SYNC_DATA && !seen_control) begin
          seen_control = 1'b1;
          packed_block[position +: 4] = blocks[i][5:2];
          packed_block[position+4 +: 56] = blocks[i][65:10];
          position = position + 60;
        end else begin
          packed_block[position +: 64] = blocks[i][65:2];
          position = position + 64;
        end
      end
    end
    return packed_block;
  endfunction

  // Decode one 257-bit block as the specification's tables read
  function automatic logic [3:0][65:0] decode(input logic [256:0] b);
    logic [3:0][65:0] blocks;
    int               first;
    logic [3:0]       code;

    if (b[0]) begin
      for (int i = 0; i < 4; i++) begin
        blocks[i] = {b[64*i+1 +: 64], SYNC_DATA};
      end
      return blocks;
    end

    first = -1;
    for (int i = 3; i >= 0; i--) begin
      if (!b[1+i]) begin
        first = i;
      end
    end
    if (first < 0) begin
      return {4{ERROR_BLOCK}};
    end
    code = b[64*first+5 +: 4];
    if (code == 4'd0) begin
      return {4{ERROR_BLOCK}};
    end

    for (int i = 0; i < 4; i++) begin
      if (i < first) begin
        blocks[i] = {b[64*i+5 +: 64], SYNC_DATA};
      end else if (i == first) begin
        blocks[i] = {b[64*i+9 +: 56], type_of_code(code), SYNC_CONTROL};
      end else begin
        blocks[i] = {b[64*i+1 +: 64], b[1+i] ? SYNC_DATA : SYNC_CONTROL};
      end
    end
    return blocks;
  endfunction

  // Make a control block of a type the code can carry
  function automatic logic [65:0] control_block(input logic [7:0] block_type, input logic [55:0] rest);
    return {rest, block_type, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] data_block(input logic [63:0] payload);
    return {payload, SYNC_DATA};
  endfunction

  function automatic logic is_ordered_set(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == ORDERED_SET_TYPE;
  endfunction

endpackage
