`timescale 1ns/1ps
package ssu_model_pkg;

  // SIZES
  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int LANES = 8;
`ifdef SSU_MAP_DEPTH
  localparam int ROWS = `SSU_MAP_DEPTH;
`else
  localparam int ROWS = 256;
`endif
  localparam int POSITIONS = 2048;
  localparam int CONE_ENTRIES = 32;
  localparam int CONTROL_ADDRESS = 32;

  typedef bit [15:0] stub_t;
  typedef bit [BANKS-1:0][SLOTS-1:0][15:0] row_t;    // [bank][slot]
  typedef bit [39:0] word_t;

  typedef enum int {PACKET_REQUEST, PACKET_WRITE, PACKET_DROPPED} packet_kind_t;

  typedef struct {
    int             k;
    int             count;          // words, ceil(K/2)
    int             candidates;     // stubs inside the window and not rejected
    bit [1:0][39:0] words;
  } region_t;

  // FIELD HELPERS
  function automatic stub_t make_stub(int position, int bend);
    stub_t stub;
    stub[15] = 1'b1;
    stub[14:11] = 4'(bend);
    stub[10:0] = 11'(position);
    return stub;
  endfunction

  function automatic bit [23:0] make_cone(int offset, int half_width, int pred_bend, int bend_width);
    bit [23:0] entry;
    entry[23:15] = 9'(offset);
    entry[14:7] = 8'(half_width);
    entry[6:3] = 4'(pred_bend);
    entry[2:0] = 3'(bend_width);
    return entry;
  endfunction

  // The crossing field is bits 7:0, and bit 25 is its bit 8 with a map of 512.
  function automatic bit [31:0] with_crossing(bit [31:0] packet, int row);
    packet[7:0] = 8'(row);
    if (ROWS > 256) packet[25] = row[8];
    return packet;
  endfunction

  function automatic int request_row(bit [31:0] request);
    return (ROWS > 256) ? int'({request[25], request[7:0]}) : int'(request[7:0]);
  endfunction

  function automatic bit [31:0] make_request(int crossing, int seed, int energy, bit orbit_last);
    bit [31:0] packet;
    packet = with_crossing('0, crossing);
    packet[18:8] = 11'(seed);
    packet[23:19] = 5'(energy);
    packet[24] = orbit_last;
    return packet;
  endfunction

  function automatic bit [31:0] make_write(int address, bit [23:0] data);
    return {2'b01, 6'(address), data};
  endfunction

  function automatic packet_kind_t packet_kind(bit [31:0] packet);
    case (packet[31:30])
      2'b00:   return PACKET_REQUEST;
      2'b01:   return PACKET_WRITE;
      default: return PACKET_DROPPED;
    endcase
  endfunction

  function automatic int wrap_position(int value);
    return ((value % POSITIONS) + POSITIONS) % POSITIONS;
  endfunction

  function automatic int bend_weight(int distance);
    case (distance)
      0:       return 15;
      1:       return 14;
      2:       return 12;
      3:       return 9;
      4:       return 6;
      5:       return 4;
      6:       return 2;
      7:       return 1;
      default: return 0;
    endcase
  endfunction

  // window low edge and lower bank of a request under a cone entry
  function automatic int window_low(bit [10:0] seed, bit [23:0] entry);
    int offset;
    int half_width;
    int centre;
    offset = int'($signed(entry[23:15]));
    half_width = int'(entry[14:7]);
    centre = wrap_position(int'(seed) + offset);
    return wrap_position(centre - half_width);
  endfunction

  function automatic bit window_two_banks(bit [10:0] seed, bit [23:0] entry);
    int low;
    low = window_low(seed, entry);
    return (low % 512) + 2 * int'(entry[14:7]) >= 512;
  endfunction

  // INTAKE BINNING
  function automatic row_t bin_lanes(bit [127:0] lanes);
    row_t row;
    int   fill [BANKS];
    row = '0;
    foreach (fill[bank]) fill[bank] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stub_t stub;
      int    bank;
      stub = lanes[16*lane +: 16];
      bank = int'(stub[10:9]);
      if (stub[15] && fill[bank] < SLOTS) begin
        row[bank][fill[bank]] = stub;
        fill[bank]++;
      end
    end
    return row;
  endfunction

  // REGION RESULT
  function automatic region_t region_result(bit [31:0] request, bit [23:0] entry, int k,
                                            row_t row_this, row_t row_next);
    region_t result;
    stub_t   ranked [$];
    int      weights [$];
    int      low;
    int      lower_bank;
    int      half_width;
    int      pred_bend;
    int      bend_width;

    low = window_low(request[18:8], entry);
    lower_bank = low / 512;
    half_width = int'(entry[14:7]);
    pred_bend = int'($signed(entry[6:3]));
    bend_width = int'(entry[2:0]);

    // candidates in source order: crossing, then bank b and b+1, then slot
    for (int source = 0; source < 2; source++) begin
      for (int side = 0; side < 2; side++) begin
        int bank;
        bank = (lower_bank + side) % BANKS;
        for (int slot = 0; slot < SLOTS; slot++) begin
          stub_t stub;
          int    position;
          int    distance;
          int    weight;
          int    place;
          stub = (source == 0) ? row_this[bank][slot] : row_next[bank][slot];
          if (!stub[15]) continue;
          position = int'(stub[10:0]);
          if (wrap_position(position - low) > 2 * half_width) continue;
          distance = int'($signed(stub[14:11])) - pred_bend;
          if (distance < 0) distance = -distance;
          if (distance > bend_width) continue;
          weight = bend_weight(distance);

          // stable insertion keeps source order among equal weights
          place = ranked.size();
          for (int index = 0; index < ranked.size(); index++) begin
            if (weights[index] < weight) begin
              place = index;
              break;
            end
          end
          ranked.insert(place, stub);
          weights.insert(place, weight);
        end
      end
    end

    result.k = k;
    result.count = (k + 1) / 2;
    result.candidates = ranked.size();
    result.words = '0;
    for (int word = 0; word < result.count; word++) begin
      stub_t first;
      stub_t second;
      first = (2 * word < k && 2 * word < ranked.size()) ? ranked[2 * word] : 16'h0000;
      second = (2 * word + 1 < k && 2 * word + 1 < ranked.size()) ? ranked[2 * word + 1] : 16'h0000;
      result.words[word] = {request[7:0], second, first};
    end
    return result;
  endfunction

  // BLOCK STATE
  class ssu_model;
    row_t      map_rows [ROWS];
    longint    map_crossing [ROWS];    // crossing number held by the row, -1 when unknown
    bit [23:0] cone [CONE_ENTRIES];
    bit [1:0]  k_minus_one;
    bit        rate_lr;
    bit        locked;                 // cone writes are dropped
    bit        synced;
    int        counter;
    int        recent_rows [$];

    function new();
      foreach (map_crossing[row]) map_crossing[row] = -1;
      foreach (map_rows[row]) map_rows[row] = '0;
      core_reset();
      synced = 1'b0;
      counter = 0;
    endfunction

    function void core_reset();
      foreach (cone[entry]) cone[entry] = '0;
      k_minus_one = 2'd1;
      rate_lr = 1'b0;
      locked = 1'b0;
    endfunction

    // Crossings still in the intake pipeline at the assertion may or may not
    // reach the map, so their rows are forgotten.
    function void crossing_reset(int in_flight = 4);
      synced = 1'b0;
      counter = 0;
      while (recent_rows.size() > in_flight) void'(recent_rows.pop_front());
      foreach (recent_rows[index]) map_crossing[recent_rows[index]] = -1;
      recent_rows.delete();
    endfunction

    // one clk_bx sample; returns the row written, or -1
    function int sample_crossing(bit bc0, bit [127:0] lanes, longint crossing, bit store = 1'b1);
      if (bc0) begin
        synced = 1'b1;
        counter = 0;
      end else if (synced) begin
        counter = (counter + 1) % ROWS;
      end else begin
        return -1;
      end
      if (store) begin
        map_rows[counter] = bin_lanes(lanes);
        map_crossing[counter] = crossing;
      end
      recent_rows.push_back(counter);
      if (recent_rows.size() > 8) void'(recent_rows.pop_front());
      return counter;
    endfunction

    function int k();
      return int'(k_minus_one) + 1;
    endfunction

    // configuration write; returns 1 when it changes the rate bit
    function bit write_register(bit [31:0] packet);
      int  address;
      bit  old_rate;
      address = int'(packet[29:24]);
      old_rate = rate_lr;
      if (address < CONE_ENTRIES) begin
        if (!locked) cone[address] = packet[23:0];
      end else if (address == CONTROL_ADDRESS) begin
        k_minus_one = packet[1:0];
        rate_lr = packet[2];
        locked = packet[3];
      end
      return rate_lr != old_rate;
    endfunction

    function int next_row(bit [31:0] request);
      return request[24] ? 0 : (request_row(request) + 1) % ROWS;
    endfunction

    function region_t request_result(bit [31:0] request);
      return region_result(request, cone[request[23:19]], k(),
                           map_rows[request_row(request)], map_rows[next_row(request)]);
    endfunction
  endclass

endpackage
