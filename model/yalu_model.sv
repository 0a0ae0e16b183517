package yalu_model;

  localparam int NUM_ENDPOINTS = 256;
  localparam int NUM_GROUPS = 512;
  localparam int NUM_LINES = 1024;
  localparam int MAX_COUNT = 4096;

  typedef enum int {
    UPDATE_COPIED,
    UPDATE_MISS,
    UPDATE_LIST_ERROR
  } outcome_t;

  // One update's copies to one endpoint
  typedef struct {
    logic [63:0] entry;
    logic [15:0] tag;
    int minimum;
    int maximum;
    int received;
    longint cycle;
  } expectation_t;

  function automatic logic [63:0] entry_of(logic [127:0] data);
    return {data[55:54], data[53:24], data[87:56]};
  endfunction

  function automatic bit descriptor_error(logic [31:0] descriptor);
    int first;
    int count;
    first = int'(descriptor[9:0]);
    count = int'(descriptor[22:10]);
    if (!descriptor[31]) return 1'b1;
    if (count == 0 || count > MAX_COUNT) return 1'b1;
    if (first + (count + 7) / 8 - 1 > NUM_LINES - 1) return 1'b1;
    return 1'b0;
  endfunction

  class mbu_model;

    // TABLES
    logic [31:0] group_table [NUM_GROUPS];
    bit group_known [NUM_GROUPS];
    logic [15:0] adjacency [NUM_LINES][8];
    bit entry_known [NUM_LINES][8];
    logic [14:0] group_base;

    // EXPECTATIONS
    expectation_t pending [NUM_ENDPOINTS][$];
    int forced [NUM_ENDPOINTS];
    longint tag_seen [int];
    string problem;

    // COUNTS SINCE CORE RESET
    int unsigned updates;
    int unsigned misses;
    int unsigned list_errors;
    int unsigned batches;
    int unsigned beats;
    int unsigned copies [8];
    int unsigned received [8];
    int unsigned full_seals [8];
    int unsigned age_seals [8];
    int unsigned endpoint_received [NUM_ENDPOINTS];

    function new();
      group_base = '0;
      problem = "";
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_table[g] = '0;
        group_known[g] = 1'b0;
      end
      for (int l = 0; l < NUM_LINES; l++) begin
        for (int j = 0; j < 8; j++) begin
          adjacency[l][j] = '0;
          entry_known[l][j] = 1'b0;
        end
      end
      reset_core();
    endfunction

    // TABLE WRITES
    function void set_group(int group, logic [31:0] descriptor);
      group_table[group] = descriptor;
      group_known[group] = 1'b1;
    endfunction

    function void set_pair(int line, int pair, logic [31:0] word);
      adjacency[line][2 * pair] = word[15:0];
      adjacency[line][2 * pair + 1] = word[31:16];
      entry_known[line][2 * pair] = 1'b1;
      entry_known[line][2 * pair + 1] = 1'b1;
    endfunction

    function logic [31:0] pair_word(int line, int pair);
      return {adjacency[line][2 * pair + 1], adjacency[line][2 * pair]};
    endfunction

    // CORE RESET
    function void reset_core();
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        pending[e].delete();
        forced[e] = -1;
        endpoint_received[e] = 0;
      end
      tag_seen.delete();
      updates = 0;
      misses = 0;
      list_errors = 0;
      batches = 0;
      beats = 0;
      for (int b = 0; b < 8; b++) begin
        copies[b] = 0;
        received[b] = 0;
        full_seals[b] = 0;
        age_seals[b] = 0;
      end
    endfunction

    // DESTINATIONS
    // Endpoint of each valid destination of a group, in list order, or an error
    function bit destinations(int group, ref int endpoints[$]);
      logic [31:0] descriptor;
      int first;
      int count;
      endpoints.delete();
      if (!group_known[group]) begin
        problem = $sformatf("bench: group %0d used but never programmed", group);
        return 1'b0;
      end
      descriptor = group_table[group];
      if (descriptor_error(descriptor)) return 1'b0;
      first = int'(descriptor[9:0]);
      count = int'(descriptor[22:10]);
      for (int i = 0; i < count; i++) begin
        int line;
        line = first + i / 8;
        if (!entry_known[line][i % 8]) begin
          problem = $sformatf("bench: line %0d entry %0d used but never programmed", line, i % 8);
          return 1'b0;
        end
        if (adjacency[line][i % 8][15]) endpoints.push_back(int'(adjacency[line][i % 8][7:0]));
      end
      return 1'b1;
    endfunction

    // Pin the number of copies that the next update to an endpoint must deliver
    function void expect_copies(int endpoint, int count);
      forced[endpoint] = count;
    endfunction

    // INGRESS HANDSHAKE
    function outcome_t accept(logic [127:0] data, longint cycle);
      int endpoints[$];
      int multiplicity [int];
      logic [15:0] tag;
      logic [63:0] entry;
      updates++;
      if (data[23:9] != group_base) begin
        misses++;
        return UPDATE_MISS;
      end
      if (!destinations(int'(data[8:0]), endpoints)) begin
        list_errors++;
        return UPDATE_LIST_ERROR;
      end
      tag = data[103:88];
      entry = entry_of(data);
      foreach (endpoints[i]) begin
        if (multiplicity.exists(endpoints[i])) multiplicity[endpoints[i]]++;
        else multiplicity[endpoints[i]] = 1;
      end
      foreach (multiplicity[e]) begin
        expectation_t record;
        int key;
        key = e * 65536 + int'(tag);
        record.entry = entry;
        record.tag = tag;
        record.maximum = multiplicity[e];
        record.received = 0;
        record.cycle = cycle;
        // An earlier copy with this tag may still sit in the bank's window
        record.minimum = tag_seen.exists(key) ? 0 : 1;
        if (forced[e] >= 0) begin
          record.minimum = forced[e];
          record.maximum = forced[e];
          forced[e] = -1;
        end
        tag_seen[key] = cycle;
        copies[e % 8] += multiplicity[e];
        if (record.maximum > 0) pending[e].push_back(record);
      end
      return UPDATE_COPIED;
    endfunction

    // EGRESS
    function bit receive(int endpoint, logic [63:0] entry);
      int chosen;
      chosen = -1;
      foreach (pending[endpoint][i]) begin
        if (pending[endpoint][i].entry == entry && pending[endpoint][i].received < pending[endpoint][i].minimum) begin
          chosen = i;
          break;
        end
      end
      if (chosen < 0) begin
        foreach (pending[endpoint][i]) begin
          if (pending[endpoint][i].entry == entry && pending[endpoint][i].received < pending[endpoint][i].maximum) begin
            chosen = i;
            break;
          end
        end
      end
      if (chosen < 0) return 1'b0;
      pending[endpoint][chosen].received++;
      received[endpoint % 8]++;
      endpoint_received[endpoint]++;
      if (pending[endpoint][chosen].received == pending[endpoint][chosen].maximum
          && pending[endpoint][chosen].minimum == pending[endpoint][chosen].maximum) begin
        pending[endpoint].delete(chosen);
      end
      return 1'b1;
    endfunction

    function void beat();
      beats++;
    endfunction

    function void batch_done(int endpoint, bit aged);
      batches++;
      if (aged) age_seals[endpoint % 8]++;
      else full_seals[endpoint % 8]++;
    endfunction

    // DRAIN STATE
    function int outstanding();
      int total;
      total = 0;
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        foreach (pending[e][i]) begin
          if (pending[e][i].received < pending[e][i].minimum) total += pending[e][i].minimum - pending[e][i].received;
        end
      end
      return total;
    endfunction

    // Copies that may still arrive although none is required
    function int optional_open();
      int total;
      total = 0;
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        foreach (pending[e][i]) begin
          if (pending[e][i].received < pending[e][i].maximum && pending[e][i].minimum < pending[e][i].maximum) begin
            total += pending[e][i].maximum - pending[e][i].received;
          end
        end
      end
      return total;
    endfunction

    function string missing_report(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int e = 0; e < NUM_ENDPOINTS && shown < limit; e++) begin
        foreach (pending[e][i]) begin
          if (pending[e][i].received < pending[e][i].minimum && shown < limit) begin
            text = {text, $sformatf(" endpoint %0d entry %016h tag %04h (accepted at cycle %0d, %0d of %0d)",
                                    e, pending[e][i].entry, pending[e][i].tag, pending[e][i].cycle,
                                    pending[e][i].received, pending[e][i].minimum)};
            shown++;
          end
        end
      end
      return text;
    endfunction

  endclass

endpackage
