// Link coding for the testbench

`timescale 1ns/1ps

package sfr_link_pkg;

  // Control symbols
  localparam bit [7:0] K_IDLE = 8'hBC;
  localparam bit [7:0] K_INIT = 8'h3C;
  localparam bit [7:0] K_SDF  = 8'hFB;
  localparam bit [7:0] K_EDF  = 8'hFD;
  localparam bit [7:0] K_ACK  = 8'h7C;
  localparam bit [7:0] K_NACK = 8'h9C;
  localparam bit [7:0] K_FCT  = 8'hDC;

  localparam int RESEQ_WINDOW = 64;
  localparam int LANE_WORDS = 256;

  // Check reporting
  int fail_count = 0;
  int fail_by_check[string];

  function automatic void fail(string check, string detail);
    fail_count++;
    if (!fail_by_check.exists(check))
      fail_by_check[check] = 0;
    fail_by_check[check]++;
    if (fail_by_check[check] <= 8)
      $display("[%0.3f us] FAIL %s: %s", $realtime / 1000.0, check, detail);
    else if (fail_by_check[check] == 9)
      $display("[%0.3f us] FAIL %s: further failures of this check not printed", $realtime / 1000.0, check);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // CRC-8, polynomial 0x07, MSB first
  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] data);
    crc = crc ^ data;
    for (int i = 0; i < 8; i++)
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [7:0] crc8_word(bit [7:0] k, bit [7:0] b1, bit [7:0] b2);
    return crc8_byte(crc8_byte(crc8_byte(8'h00, k), b1), b2);
  endfunction

  // CRC-16/CCITT-FALSE, MSB first
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // 5b/6b and 3b/4b tables, written abcdei and fghj for negative disparity
  function automatic bit [5:0] six_negative(bit [4:0] x, bit k);
    if (k && x == 28)
      return 6'b001111;
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic bit [3:0] four_negative(bit [2:0] y, bit k, bit alternate);
    if (k) begin
      case (y)
        0: return 4'b1011;
        1: return 4'b0110;
        2: return 4'b1010;
        3: return 4'b1100;
        4: return 4'b1101;
        5: return 4'b0101;
        6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic bit k_allowed(bit [7:0] value);
    return value[4:0] == 28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // Encode one symbol; code[0] is bit a, sent first
  function automatic bit [9:0] encode(bit [7:0] value, bit k, inout bit rd);
    bit [5:0] six;
    bit [3:0] four;
    bit alternate;
    bit [9:0] code;

    six = six_negative(value[4:0], k);
    if (rd && ($countones(six) != 3 || six == 6'b111000))
      six = ~six;
    if ($countones(six) != 3)
      rd = ~rd;

    alternate = rd ? (value[4:0] == 11 || value[4:0] == 13 || value[4:0] == 14)
                   : (value[4:0] == 17 || value[4:0] == 18 || value[4:0] == 20);
    four = four_negative(value[7:5], k, alternate);
    if (rd && (k || $countones(four) != 2 || four == 4'b1100))
      four = ~four;
    if ($countones(four) != 2)
      rd = ~rd;

    for (int i = 0; i < 6; i++)
      code[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      code[6 + i] = four[3 - i];
    return code;
  endfunction

  // Decode table, indexed by running disparity and code
  typedef struct packed {
    bit valid;
    bit k;
    bit [7:0] value;
    bit rd_after;
  } decode_entry_t;

  decode_entry_t decode_table[2][1024];

  function automatic void build_tables();
    foreach (decode_table[rd, code])
      decode_table[rd][code] = '0;
    for (int rd_start = 0; rd_start < 2; rd_start++) begin
      for (int n = 0; n < 512; n++) begin
        bit k;
        bit [7:0] value;
        bit rd;
        bit [9:0] code;

        k = n[8];
        value = n[7:0];
        if (k && !k_allowed(value))
          continue;
        rd = rd_start[0];
        code = encode(value, k, rd);
        decode_table[rd_start][code] = '{valid: 1'b1, k: k, value: value, rd_after: rd};
      end
    end
  endfunction

  // Decode one symbol; error is 1 for a code error, 2 for a disparity error
  function automatic void decode(bit [9:0] code, inout bit rd, output bit k, output bit [7:0] value,
                                 output int error);
    decode_entry_t entry;

    entry = decode_table[rd][code];
    error = 0;
    if (!entry.valid) begin
      entry = decode_table[!rd][code];
      error = entry.valid ? 2 : 1;
    end
    k = entry.k;
    value = entry.value;
    if (entry.valid)
      rd = entry.rd_after;
    else if ($countones(code) > 5)
      rd = 1;
    else if ($countones(code) < 5)
      rd = 0;
  endfunction

  function automatic bit is_comma(bit [9:0] code);
    return code[6:0] == 7'b1111100 || code[6:0] == 7'b0000011;
  endfunction

  // Word builders: byte 0 is symbol 0
  typedef struct packed {
    bit k;
    bit [3:0][7:0] bytes;
  } word_t;

  function automatic word_t control_word(bit [7:0] k_value, bit [7:0] b1, bit [7:0] b2);
    word_t word;
    word.k = 1;
    word.bytes[0] = k_value;
    word.bytes[1] = b1;
    word.bytes[2] = b2;
    word.bytes[3] = crc8_word(k_value, b1, b2);
    return word;
  endfunction

  function automatic word_t idle_word();
    word_t word;
    word.k = 1;
    word.bytes = {8'hB5, 8'hB5, 8'hB5, K_IDLE};
    return word;
  endfunction

  function automatic word_t data_word(bit [31:0] data);
    word_t word;
    word.k = 0;
    word.bytes = data;
    return word;
  endfunction

  // Payload pattern: word 0 names the frame, later words follow from it
  // An alternate frame carries only D.11.7, D.13.7, D.14.7, D.17.7, D.18.7 and D.20.7, whose y = 7 form
  // depends on x and the running disparity.
  localparam bit [7:0] ALTERNATE_BYTES[6] = '{8'hEB, 8'hED, 8'hEE, 8'hF1, 8'hF2, 8'hF4};

  function automatic bit [31:0] payload_word(int id, int source, int vc, int length, int index, bit alternate = 0);
    bit [31:0] x;
    if (index == 0)
      return {source[0], vc[1:0], 6'(length - 1), id[22:0]};
    x = id * 32'h9E3779B1 + index * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    if (alternate)
      for (int i = 0; i < 4; i++)
        x[8 * i +: 8] = ALTERNATE_BYTES[x[8 * i +: 8] % 6];
    return x;
  endfunction

  function automatic string word_name(word_t word);
    if (!word.k)
      return $sformatf("DATA %08h", word.bytes);
    case (word.bytes[0])
      K_IDLE: return "IDLE";
      K_INIT: return $sformatf("INIT %02h %02h", word.bytes[1], word.bytes[2]);
      K_SDF: return $sformatf("SDF vc %0d link %0d lane %0d", word.bytes[1], word.bytes[2], word.bytes[3]);
      K_EDF: return $sformatf("EDF length %0d", word.bytes[1]);
      K_ACK: return $sformatf("ACK %0d", word.bytes[1]);
      K_NACK: return $sformatf("NACK %0d", word.bytes[1]);
      K_FCT: return $sformatf("FCT %0d", word.bytes[1]);
      default: return $sformatf("K %02h", word.bytes[0]);
    endcase
  endfunction

  // Swap the A7 and P7 forms of D.x.7 at the same disparity, fghj held in code[9:6] from j down to f
  function automatic bit [9:0] other_form(bit [9:0] code);
    case (code[9:6])
      4'b1110: code[9:6] = 4'b0111;
      4'b0111: code[9:6] = 4'b1110;
      4'b0001: code[9:6] = 4'b1000;
      default: code[9:6] = 4'b0001;
    endcase
    return code;
  endfunction

  // The wrong form of some D.x.7 holds a comma inside the symbol
  function automatic bit wrong_form_comma(bit [4:0] x, bit rd);
    bit running;
    bit [9:0] code;
    running = rd;
    code = other_form(encode({3'd7, x}, 0, running));
    for (int k = 0; k <= 3; k++)
      if (code[k +: 7] == 7'b1111100 || code[k +: 7] == 7'b0000011)
        return 1;
    return 0;
  endfunction

  // Code table spot checks, written in send order a to j
  function automatic bit [9:0] code_of(string text);
    bit [9:0] code;
    for (int i = 0; i < 10; i++)
      code[i] = text[i] == "1";
    return code;
  endfunction

  function automatic void check_code(bit [7:0] value, bit k, bit rd, string expected);
    bit running;
    bit [9:0] code;
    running = rd;
    code = encode(value, k, running);
    assert (code == code_of(expected))
    else fail("code_table", $sformatf("%s%0d.%0d with disparity %s encodes to %010b (j to a), expected %s",
                                      k ? "K" : "D", value[4:0], value[7:5], rd ? "+" : "-", code, expected));
  endfunction

  function automatic void check_code_tables();
    check_code(8'hBC, 1, 0, "0011111010");
    check_code(8'hBC, 1, 1, "1100000101");
    check_code(8'h3C, 1, 0, "0011111001");
    check_code(8'h7C, 1, 0, "0011110011");
    check_code(8'hFB, 1, 0, "1101101000");
    check_code(8'h00, 0, 0, "1001110100");
    check_code(8'h00, 0, 1, "0110001011");
    check_code(8'h03, 0, 1, "1100010100");
    check_code(8'hB5, 0, 0, "1010101010");
    check_code(8'hEB, 0, 1, "1101001000");
    check_code(8'hF1, 0, 0, "1000110111");
  endfunction

  // Check values of both CRCs
  function automatic void check_crc_values();
    string text;
    bit [7:0] crc8;
    bit [15:0] crc16;

    text = "123456789";
    crc8 = 8'h00;
    crc16 = 16'hFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc8 = crc8_byte(crc8, text[i]);
      crc16 = crc16_byte(crc16, text[i]);
    end
    assert (crc8 == 8'hF4)
    else fail("crc8_check_value", $sformatf("got %02h, expected F4", crc8));
    assert (crc16 == 16'h29B1)
    else fail("crc16_check_value", $sformatf("got %04h, expected 29B1", crc16));
    check_code_tables();
  endfunction

endpackage
