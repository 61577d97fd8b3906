// ASU reference model

`timescale 1ns / 1ps

package asu_model_pkg;

  localparam int LANES          = 4;
  localparam int GROUPS         = 256;
  localparam int MEMBERS        = 512;
  localparam int POOL_WORDS     = 2048;
  localparam int BITMAP_BITS    = 80;
  localparam int LATENCY        = 18;
  localparam int ACCESS_TIMEOUT = 256;

  localparam logic [31:0] ASU_ID_VALUE     = 32'h4153_5501;
  localparam logic [7:0]  POOL_ALLOT_RESET = 8'hE4;

  // Busy table ports, one bit each
  localparam int PORT_GROUP   = 0;
  localparam int PORT_MEMBER  = 4;
  localparam int PORT_COUNTER = 8;
  localparam int PORT_BANK    = 12;
  localparam int PORT_COUNT   = 20;

  typedef logic [PORT_COUNT-1:0] port_set_t;

  // One lane of the action outputs
  typedef struct packed {
    logic         valid;
    logic         error;
    logic [17:0]  match_context;
    logic [255:0] data;
  } action_t;

  // One counted hit
  typedef struct packed {
    logic [1:0]  lane;
    logic [8:0]  member;
    logic [35:0] bytes;
    logic [63:0] cycle;
  } hit_t;

  // Expected response of one NONSEQ transfer
  typedef struct packed {
    logic        error;
    logic        rdata_known;
    logic [31:0] rdata;
    logic        timeout;
  } response_t;

  typedef enum int {
    REGION_UNMAPPED,
    REGION_GROUP,
    REGION_MEMBER,
    REGION_COUNTER,
    REGION_LANE_INFO,
    REGION_POOL,
    REGION_ASU_ID,
    REGION_POOL_ALLOT
  } region_e;

  // Address helpers
  function automatic logic [16:0] group_address(int lane, int group, int word);
    return 17'(lane * 'h4000 + group * 16 + word * 4);
  endfunction

  function automatic logic [16:0] member_address(int lane, int member);
    return 17'(lane * 'h4000 + 'h1000 + member * 4);
  endfunction

  function automatic logic [16:0] counter_address(int lane, int member, int high);
    return 17'(lane * 'h4000 + 'h2000 + member * 8 + high * 4);
  endfunction

  function automatic logic [16:0] lane_info_address(int lane);
    return 17'(lane * 'h4000 + 'h3000);
  endfunction

  function automatic logic [16:0] pool_address(int word_index, int word);
    return 17'('h10000 + word_index * 16 + word * 4);
  endfunction

  // Field packing
  function automatic logic [31:0] member_entry(logic [12:0] pointer, logic [2:0] width,
                                               logic signed [7:0] overhead, logic [7:0] reserved);
    return {reserved, overhead, width, pointer};
  endfunction

  function automatic logic [127:0] group_entry(logic [79:0] bitmap, logic [8:0] base,
                                               logic [8:0] fallback, logic [127:0] reserved);
    logic [127:0] entry;
    entry = reserved;
    entry[79:0] = bitmap;
    entry[104:96] = base;
    entry[120:112] = fallback;
    return entry;
  endfunction

  function automatic logic [15:0] group_pointer(int group);
    return 16'h8000 | 16'(group);
  endfunction

  function automatic logic [63:0] counter_add(logic [63:0] value, logic [35:0] bytes);
    logic [27:0] packets;
    logic [35:0] total;
    packets = value[63:36] + 28'd1;
    total = value[35:0] + bytes;
    return {packets, total};
  endfunction

  function automatic logic [63:0] counter_subtract(logic [63:0] value, logic [35:0] bytes);
    logic [27:0] packets;
    logic [35:0] total;
    packets = value[63:36] - 28'd1;
    total = value[35:0] - bytes;
    return {packets, total};
  endfunction

  // Staging of a 128-bit entry, words 0 to 2
  class entry_staging;
    int           index;
    logic [127:0] data;
    logic [3:0]   mask;

    function new();
      clear();
    endfunction

    function void clear();
      index = -1;
      data = '0;
      mask = '0;
    endfunction

    function void stage(int entry_index, int word, logic [31:0] value);
      if (mask == 0 || entry_index != index) begin
        index = entry_index;
        mask = '0;
      end
      data[32*word +: 32] = value;
      mask[word] = 1'b1;
    endfunction

    // Word 3; returns the entry to write when the commit succeeds. Every commit clears
    // the mask, also one that times out.
    function void commit(int entry_index, logic [31:0] value, bit blocked,
                         output response_t response, output bit write, output logic [127:0] entry);
      bit full;
      full = (entry_index == index) && ((mask | 4'b1000) == 4'b1111);
      response = '{error: 1'b1, rdata_known: 1'b0, rdata: '0, timeout: 1'b0};
      write = 1'b0;
      entry = {value, data[95:0]};
      if (blocked) begin
        response.timeout = full;
      end else if (full) begin
        response.error = 1'b0;
        write = 1'b1;
      end
      clear();
    endfunction
  endclass

  // Staged high word of a counter write
  class counter_staging;
    int          index;
    logic [31:0] high;
    bit          valid;

    function new();
      clear();
    endfunction

    function void clear();
      index = -1;
      high = '0;
      valid = 1'b0;
    endfunction
  endclass

  // High-word snapshot of a counter read
  class counter_snapshot;
    int          index;
    logic [31:0] high;
    bit          high_known;
    bit          valid;

    function new();
      clear();
    endfunction

    function void clear();
      index = -1;
      high = '0;
      high_known = 1'b0;
      valid = 1'b0;
    endfunction
  endclass

  // Counter values still open after a core reset
  class counter_choice;
    logic [63:0] values[$];
  endclass

  class asu_model;
    int unsigned max_group;

    logic [127:0] group_table   [LANES][GROUPS];
    bit           group_known   [LANES][GROUPS];
    logic [31:0]  member_table  [LANES][MEMBERS];
    bit           member_known  [LANES][MEMBERS];
    logic [63:0]  counter_table [LANES][MEMBERS];
    bit           counter_known [LANES][MEMBERS];
    logic [127:0] pool_table    [POOL_WORDS];
    bit           pool_known    [POOL_WORDS];
    logic [7:0]   pool_allot;

    entry_staging    group_staging [LANES];
    entry_staging    pool_staging;
    counter_staging  counter_write [LANES];
    counter_snapshot snapshot [LANES];
    counter_choice   choices [int];

    hit_t hit_log[$];

    // Last lookup's decode, for the bench's traffic bookkeeping
    bit         last_pointer_error;
    bit         last_group;
    logic [8:0] last_member;
    int         last_bank_first;
    int         last_bank_second;

    function new();
      max_group = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        group_staging[lane] = new();
        counter_write[lane] = new();
        snapshot[lane] = new();
        for (int group = 0; group < GROUPS; group++) begin
          group_table[lane][group] = '0;
          group_known[lane][group] = 1'b0;
        end
        for (int member = 0; member < MEMBERS; member++) begin
          member_table[lane][member] = '0;
          member_known[lane][member] = 1'b0;
          counter_table[lane][member] = '0;
          counter_known[lane][member] = 1'b0;
        end
      end
      for (int word = 0; word < POOL_WORDS; word++) begin
        pool_table[word] = '0;
        pool_known[word] = 1'b0;
      end
      pool_staging = new();
      pool_allot = POOL_ALLOT_RESET;
    endfunction

    // Core reset: staging, snapshots and allotment
    function void reset_core_state();
      for (int lane = 0; lane < LANES; lane++) begin
        group_staging[lane].clear();
        counter_write[lane].clear();
        snapshot[lane].clear();
      end
      pool_staging.clear();
      pool_allot = POOL_ALLOT_RESET;
    endfunction

    // Core reset in mid-traffic. Hits presented in fall_cycle are lost; hits of the
    // LATENCY cycles before it may or may not have reached their counter, in order.
    function void core_reset(longint fall_cycle);
      int key;
      logic [35:0] suffix [int][$];
      while (hit_log.size() > 0 && longint'(hit_log[hit_log.size()-1].cycle) >= fall_cycle) begin
        hit_t hit;
        hit = hit_log.pop_back();
        revert_hit(hit);
      end
      for (int position = hit_log.size() - 1; position >= 0; position--) begin
        if (longint'(hit_log[position].cycle) < fall_cycle - LATENCY)
          break;
        key = int'(hit_log[position].lane) * MEMBERS + int'(hit_log[position].member);
        suffix[key].push_back(hit_log[position].bytes);
      end
      foreach (suffix[entry]) begin
        open_counter(entry / MEMBERS, entry % MEMBERS, suffix[entry]);
      end
      reset_core_state();
    endfunction

    // Replace a counter by every value that drops a newest run of its hits
    function void open_counter(int lane, int member, logic [35:0] newest_first[$]);
      logic [63:0] start[$];
      counter_choice choice;
      if (choices.exists(lane * MEMBERS + member)) begin
        start = choices[lane * MEMBERS + member].values;
      end else if (counter_known[lane][member]) begin
        start.push_back(counter_table[lane][member]);
      end else begin
        return;
      end
      choice = new();
      foreach (start[index]) begin
        logic [63:0] value;
        value = start[index];
        add_choice(choice, value);
        foreach (newest_first[hit]) begin
          value = counter_subtract(value, newest_first[hit]);
          add_choice(choice, value);
        end
      end
      choices[lane * MEMBERS + member] = choice;
      counter_known[lane][member] = 1'b0;
    endfunction

    function void add_choice(counter_choice choice, logic [63:0] value);
      foreach (choice.values[index])
        if (choice.values[index] == value)
          return;
      choice.values.push_back(value);
    endfunction

    function void revert_hit(hit_t hit);
      int key;
      key = int'(hit.lane) * MEMBERS + int'(hit.member);
      if (choices.exists(key)) begin
        counter_choice choice;
        choice = choices[key];
        foreach (choice.values[index])
          choice.values[index] = counter_subtract(choice.values[index], hit.bytes);
      end else begin
        counter_table[hit.lane][hit.member] = counter_subtract(counter_table[hit.lane][hit.member], hit.bytes);
      end
    endfunction

    function void apply_hit(int lane, logic [8:0] member, logic [35:0] bytes, longint cycle);
      int key;
      key = lane * MEMBERS + int'(member);
      if (choices.exists(key)) begin
        counter_choice choice;
        choice = choices[key];
        foreach (choice.values[index])
          choice.values[index] = counter_add(choice.values[index], bytes);
      end else begin
        counter_table[lane][member] = counter_add(counter_table[lane][member], bytes);
      end
      hit_log.push_back('{lane: 2'(lane), member: member, bytes: bytes, cycle: 64'(cycle)});
    endfunction

    // Settle a counter from a read; returns 0 if the value is not allowed
    function bit settle_counter(int lane, int member, logic [63:0] value);
      int key;
      bit allowed;
      key = lane * MEMBERS + member;
      allowed = 1'b0;
      if (choices.exists(key)) begin
        counter_choice choice;
        choice = choices[key];
        foreach (choice.values[index])
          if (choice.values[index] == value)
            allowed = 1'b1;
        if (allowed) begin
          choices.delete(key);
          counter_table[lane][member] = value;
          counter_known[lane][member] = 1'b1;
        end
      end else if (counter_known[lane][member]) begin
        allowed = (counter_table[lane][member] == value);
      end else begin
        allowed = 1'b1;
      end
      return allowed;
    endfunction

    function void set_counter(int lane, int member, logic [63:0] value);
      choices.delete(lane * MEMBERS + member);
      counter_table[lane][member] = value;
      counter_known[lane][member] = 1'b1;
    endfunction

    // A hit that may or may not have been counted leaves its counter open until it is read
    function void forget_counter(int lane, int member);
      choices.delete(lane * MEMBERS + member);
      counter_known[lane][member] = 1'b0;
    endfunction

    function void set_member(int lane, int member, logic [31:0] value);
      member_table[lane][member] = value;
      member_known[lane][member] = 1'b1;
    endfunction

    function int choice_count(int lane, int member);
      if (choices.exists(lane * MEMBERS + member))
        return choices[lane * MEMBERS + member].values.size();
      return counter_known[lane][member] ? 1 : 0;
    endfunction

    // Selection
    function logic [8:0] select_member(logic [127:0] entry, logic [15:0] hash);
      int live;
      int target;
      int seen;
      int position;
      live = 0;
      for (int bit_index = 0; bit_index < int'(max_group); bit_index++)
        if (entry[bit_index])
          live++;
      if (live == 0)
        return entry[120:112];
      target = (int'(hash) * live) >>> 16;
      seen = 0;
      position = 0;
      for (int bit_index = 0; bit_index < int'(max_group); bit_index++) begin
        if (entry[bit_index]) begin
          if (seen == target) begin
            position = bit_index;
            break;
          end
          seen++;
        end
      end
      return 9'((int'(entry[104:96]) + position) % MEMBERS);
    endfunction

    // One lookup; usable is cleared when it reads a table entry the bench never wrote
    function action_t lookup(int lane, logic [63:0] match, output bit counted,
                             output logic [8:0] member, output logic [35:0] bytes,
                             output bit usable);
      action_t result;
      logic [15:0] pointer;
      logic [31:0] entry;
      logic [12:0] action_pointer;
      int width;
      int offset;
      int pair;
      int word;
      int first;
      int addend;
      logic [127:0] low_word;
      logic [127:0] high_word;
      logic [255:0] window;

      pointer = match[15:0];
      result.valid = 1'b1;
      result.error = 1'b0;
      result.match_context = match[47:30];
      result.data = '0;
      counted = 1'b0;
      member = '0;
      bytes = '0;
      usable = 1'b1;
      last_bank_first = -1;
      last_bank_second = -1;
      last_group = pointer[15];

      // Pointer decode
      last_pointer_error = pointer[15] ? (pointer[14:8] != 0) : (pointer[14:9] != 0);
      if (last_pointer_error) begin
        result.error = 1'b1;
        return result;
      end
      if (pointer[15]) begin
        if (!group_known[lane][pointer[7:0]])
          usable = 1'b0;
        member = select_member(group_table[lane][pointer[7:0]], match[63:48]);
      end else begin
        member = pointer[8:0];
      end
      last_member = member;

      // Member entry and hit
      if (!member_known[lane][member])
        usable = 1'b0;
      entry = member_table[lane][member];
      addend = int'(match[29:16]) + int'($signed(entry[23:16]));
      if (addend < 0)
        addend = 0;
      bytes = 36'(addend);
      counted = 1'b1;

      // Pool read
      action_pointer = entry[12:0];
      width = int'(entry[15:13]);
      pair = int'(action_pointer[12:11]);
      word = int'(action_pointer[10:2]);
      offset = int'(action_pointer[1:0]);
      if (int'(pool_allot[2*pair +: 2]) != lane) begin
        result.error = 1'b1;
        return result;
      end
      first = pair * 512 + word;
      low_word = pool_table[first];
      high_word = (word == 511) ? '0 : pool_table[first + 1];
      last_bank_first = 2 * pair + (word % 2);
      if (word != 511)
        last_bank_second = 2 * pair + ((word + 1) % 2);
      if (!pool_known[first])
        usable = 1'b0;
      if (word != 511 && offset + width >= 4 && !pool_known[first + 1])
        usable = 1'b0;
      window = {high_word, low_word};
      window = window >> (32 * offset);
      if (width < 7)
        window = window & ((256'd1 << (32 * (width + 1))) - 256'd1);
      result.data = window;
      result.error = (offset + width > 7) || (word == 511 && offset + width > 3);
      return result;
    endfunction

    // A lookup sampled by the block: returns its action and counts its hit
    function action_t present(int lane, logic [63:0] match, longint cycle, output bit usable);
      action_t result;
      bit counted;
      logic [8:0] member;
      logic [35:0] bytes;
      result = lookup(lane, match, counted, member, bytes, usable);
      if (counted)
        apply_hit(lane, member, bytes, cycle);
      return result;
    endfunction

    // Address decode
    function void decode(logic [16:0] address, output region_e region, output int lane,
                         output int index, output int word);
      logic [13:0] offset;
      region = REGION_UNMAPPED;
      lane = 0;
      index = 0;
      word = 0;
      if (!address[16]) begin
        lane = int'(address[15:14]);
        offset = address[13:0];
        if (offset < 14'h1000) begin
          region = REGION_GROUP;
          index = int'(offset[11:4]);
          word = int'(offset[3:2]);
        end else if (offset < 14'h1800) begin
          region = REGION_MEMBER;
          index = int'(offset[10:2]);
        end else if (offset >= 14'h2000 && offset < 14'h3000) begin
          region = REGION_COUNTER;
          index = int'(offset[11:3]);
          word = int'(offset[2]);
        end else if (offset == 14'h3000) begin
          region = REGION_LANE_INFO;
        end
      end else if (!address[15]) begin
        region = REGION_POOL;
        index = int'(address[14:4]);
        word = int'(address[3:2]);
      end else if (address == 17'h18000) begin
        region = REGION_ASU_ID;
      end else if (address == 17'h18004) begin
        region = REGION_POOL_ALLOT;
      end
    endfunction

    // Table port that an access needs, or -1
    function int access_port(logic [16:0] address, logic write);
      region_e region;
      int lane;
      int index;
      int word;
      decode(address, region, lane, index, word);
      case (region)
        REGION_GROUP:   return (write && word != 3) ? -1 : PORT_GROUP + lane;
        REGION_MEMBER:  return PORT_MEMBER + lane;
        REGION_COUNTER: return (word == 1) ? -1 : PORT_COUNTER + lane;
        REGION_POOL:    return (write && word != 3) ? -1 : PORT_BANK + 2 * (index / 512) + (index % 2);
        default:        return -1;
      endcase
    endfunction

    // One NONSEQ transfer that the block served or timed out; busy lists the ports
    // that lookups use on every cycle while it waits
    function response_t access(logic [16:0] address, logic write, logic [31:0] wdata,
                               logic [2:0] size, port_set_t busy);
      response_t response;
      region_e region;
      int lane;
      int index;
      int word;
      int port;
      bit blocked;
      bit commit;
      logic [127:0] entry;

      response = '{error: 1'b0, rdata_known: 1'b0, rdata: '0, timeout: 1'b0};
      if (size != 3'b010 || address[1:0] != 2'b00) begin
        response.error = 1'b1;
        return response;
      end
      decode(address, region, lane, index, word);
      port = access_port(address, write);
      blocked = (port >= 0) && busy[port];

      case (region)
        REGION_UNMAPPED: begin
          response.error = 1'b1;
        end

        REGION_LANE_INFO: begin
          response.error = write;
          response.rdata_known = !write;
          response.rdata = 32'(max_group);
        end

        REGION_ASU_ID: begin
          response.error = write;
          response.rdata_known = !write;
          response.rdata = ASU_ID_VALUE;
        end

        REGION_POOL_ALLOT: begin
          if (write)
            pool_allot = wdata[7:0];
          response.rdata_known = !write;
          response.rdata = {24'd0, pool_allot};
        end

        REGION_GROUP: begin
          if (!write) begin
            if (blocked) begin
              response.error = 1'b1;
              response.timeout = 1'b1;
            end else begin
              response.rdata_known = group_known[lane][index];
              response.rdata = group_table[lane][index][32*word +: 32];
            end
          end else if (word != 3) begin
            group_staging[lane].stage(index, word, wdata);
          end else begin
            group_staging[lane].commit(index, wdata, blocked, response, commit, entry);
            if (commit) begin
              group_table[lane][index] = entry;
              group_known[lane][index] = 1'b1;
            end
          end
        end

        REGION_POOL: begin
          if (!write) begin
            if (blocked) begin
              response.error = 1'b1;
              response.timeout = 1'b1;
            end else begin
              response.rdata_known = pool_known[index];
              response.rdata = pool_table[index][32*word +: 32];
            end
          end else if (word != 3) begin
            pool_staging.stage(index, word, wdata);
          end else begin
            pool_staging.commit(index, wdata, blocked, response, commit, entry);
            if (commit) begin
              pool_table[index] = entry;
              pool_known[index] = 1'b1;
            end
          end
        end

        REGION_MEMBER: begin
          if (blocked) begin
            response.error = 1'b1;
            response.timeout = 1'b1;
          end else if (write) begin
            member_table[lane][index] = wdata;
            member_known[lane][index] = 1'b1;
          end else begin
            response.rdata_known = member_known[lane][index];
            response.rdata = member_table[lane][index];
          end
        end

        REGION_COUNTER: begin
          if (write && word == 1) begin
            counter_write[lane].index = index;
            counter_write[lane].high = wdata;
            counter_write[lane].valid = 1'b1;
          end else if (write) begin
            counter_low_write(lane, index, wdata, blocked, response);
          end else if (word == 1) begin
            counter_high_read(lane, index, response);
          end else begin
            counter_low_read(lane, index, blocked, response);
          end
        end

        default: begin
          response.error = 1'b1;
        end
      endcase
      return response;
    endfunction

    // The low word commits the staged high word; every commit clears the staging,
    // also one that times out
    function void counter_low_write(int lane, int index, logic [31:0] wdata, bit blocked,
                                    inout response_t response);
      counter_staging staging;
      bit staged;
      staging = counter_write[lane];
      staged = staging.valid && staging.index == index;
      response.error = 1'b1;
      if (blocked) begin
        response.timeout = staged;
      end else if (staged) begin
        response.error = 1'b0;
        set_counter(lane, index, {staging.high, wdata});
      end
      staging.clear();
    endfunction

    function void counter_low_read(int lane, int index, bit blocked, inout response_t response);
      counter_snapshot held;
      held = snapshot[lane];
      // A low-word read that times out changes nothing, so the earlier snapshot stays
      if (blocked) begin
        response.error = 1'b1;
        response.timeout = 1'b1;
        return;
      end
      held.index = index;
      held.valid = 1'b1;
      held.high_known = counter_known[lane][index];
      held.high = counter_table[lane][index][63:32];
      response.rdata_known = counter_known[lane][index];
      response.rdata = counter_table[lane][index][31:0];
    endfunction

    function void counter_high_read(int lane, int index, inout response_t response);
      counter_snapshot held;
      held = snapshot[lane];
      if (held.valid && held.index == index) begin
        response.rdata_known = held.high_known;
        response.rdata = held.high;
      end else begin
        response.error = 1'b1;
      end
    endfunction
  endclass

endpackage
