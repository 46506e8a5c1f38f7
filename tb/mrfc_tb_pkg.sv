package mrfc_tb_pkg;

  // xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned word();
      return 32'(next() >> 32);
    endfunction

    // uniform in lo to hi, both included
    function int range(int lo, int hi);
      return lo + int'(word() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32 * i +: 32] = word();
      return value;
    endfunction
  endclass

  typedef enum int {FLAT, NOISE, RAMP, EDGE, BARS} texture_t;

  // one 16x4 tile as its four blocks
  function automatic void make_tile(random_source rng, texture_t texture, int level, int detail,
                                    output logic [159:0] block[4]);
    // bars alternate by line, by column or both, for the largest detail coefficients
    int orientation = texture == BARS ? rng.range(0, 2) : 0;

    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 16; c++) begin
        int value;
        case (texture)
          FLAT: value = level;
          NOISE: value = level + rng.range(-detail, detail);
          RAMP: value = level + (detail * (c - 8)) / 8 + rng.range(-2, 2);
          BARS: value = level + (((orientation == 1 ? 0 : r) + (orientation == 0 ? 0 : c)) % 2 == 0 ? detail : -detail);
          default: value = level + ((c + 3 * r) % 7 < 3 ? detail : -detail);
        endcase
        if (value < 0) value = 0;
        if (value > 1023) value = 1023;
        block[c / 4][40 * r + 10 * (c % 4) +: 10] = 10'(value);
      end
    end
  endfunction

  // memory behind the AXI slave, 32-byte words by address / 32
  logic [255:0] memory[longint];
  int memory_writes[longint];

  typedef struct packed {
    logic [31:0] number;
    logic [3:0] id;
    logic [39:0] address;
    logic [7:0] length;
    logic [1:0] response;
  } burst_record_t;

  burst_record_t burst_log[$];

  // response code of chosen bursts, by burst number
  int error_response[int];

  function automatic void clear_memory();
    memory.delete();
    memory_writes.delete();
    burst_log.delete();
  endfunction

endpackage
