package facc_model_pkg;

  localparam int MAX_SLOTS = 1024;
  localparam int MAX_SUBSET = 12;
  localparam logic [7:0] ID_VERSION = 8'd2;

  typedef logic [3:0][63:0] sums_t;

  // conversion
  function automatic logic [63:0] conv(input logic [31:0] value, input int scale, output bit fault);
    logic [23:0] mantissa;
    logic [127:0] wide;
    logic [127:0] magnitude;
    logic [127:0] remainder;
    logic [127:0] half;
    int shift;
    int right;

    fault = 1'b0;
    if (value[30:23] == 8'hff) begin
      fault = 1'b1;
      return 64'd0;
    end

    if (value[30:23] == 8'd0) begin
      mantissa = {1'b0, value[22:0]};
      shift = scale - 149;
    end else begin
      mantissa = {1'b1, value[22:0]};
      shift = int'(value[30:23]) - 150 + scale;
    end
    if (mantissa == 24'd0)
      return 64'd0;

    wide = {104'd0, mantissa};
    if (shift >= 0) begin
      if (shift > 63) begin
        fault = 1'b1;
        return 64'd0;
      end
      magnitude = wide << shift;
    end else begin
      right = -shift;
      if (right > 25) begin
        magnitude = 128'd0;
      end else begin
        half = 128'd1 << (right - 1);
        remainder = wide & ((128'd1 << right) - 128'd1);
        magnitude = wide >> right;
        if (remainder > half || (remainder == half && magnitude[0]))
          magnitude = magnitude + 128'd1;
      end
    end

    // a negative result may reach -2^63, a positive one only 2^63 - 1
    if (value[31] ? (magnitude > (128'd1 << 63)) : (magnitude > ((128'd1 << 63) - 128'd1))) begin
      fault = 1'b1;
      return 64'd0;
    end
    return value[31] ? -magnitude[63:0] : magnitude[63:0];
  endfunction

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int drain_slot(input int index, input int num_banks);
    return (index % num_banks) * 128 + index / num_banks;
  endfunction

  function automatic logic [147:0] make_pair(input int slot_a, input int slot_b, input logic [31:0] fx,
                                             input logic [31:0] fy, input logic [31:0] fz,
                                             input logic [31:0] energy);
    return {energy, fz, fy, fx, slot_b[9:0], slot_a[9:0]};
  endfunction

  function automatic logic [265:0] make_atom(input int slot, input sums_t sums);
    return {sums, slot[9:0]};
  endfunction

  class facc_model;
    int num_banks;
    int force_scale;
    int energy_scale;

    // fabric copies of the scales, each sent only once written since the fabric reset
    int fabric_force_scale;
    int fabric_energy_scale;
    bit force_scale_written;
    bit energy_scale_written;
    bit copy_pending;

    // A fabric reset during a copy leaves the core with the old word or the new
    // one. Each pair then adds at the old scales, and the first drained atom that
    // tells them apart settles the choice for every slot.
    bit cut_valid;
    int cut_force_scale;
    int cut_energy_scale;
    int cut_choice;
    sums_t cut_offset [MAX_SLOTS];
    bit cut_touched [MAX_SLOTS];

    sums_t total [MAX_SLOTS];
    sums_t drained [MAX_SLOTS];
    sums_t unsure [MAX_SLOTS][$];
    bit seen [MAX_SLOTS];
    bit window_open;
    bit exclude_valid;
    int exclude_slot;
    int exclude_lane;

    logic [31:0] range_flags;
    logic [31:0] drop_flags;
    logic [31:0] pair_count;
    logic [31:0] import_count;
    logic [31:0] drop_count;
    logic [31:0] drain_count;
    int loose_atoms;

    function new(int banks);
      num_banks = banks;
      force_scale = 0;
      energy_scale = 0;
      exclude_valid = 1'b0;
      fabric_reset();
      core_reset();
    endfunction

    function int slots();
      return 128 * num_banks;
    endfunction

    // register values
    function logic [31:0] id_value();
      return {16'hfacc, ID_VERSION, 8'(num_banks)};
    endfunction

    function logic [31:0] status_faults();
      return {22'd0, |drop_flags, |range_flags, 8'd0};
    endfunction

    function void clear_sums();
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        total[slot] = '0;
        drained[slot] = '0;
        unsure[slot].delete();
        seen[slot] = 1'b0;
        cut_offset[slot] = '0;
        cut_touched[slot] = 1'b0;
      end
      window_open = 1'b0;
      cut_choice = -1;
    endfunction

    function void core_reset();
      clear_sums();
      range_flags = '0;
      drop_flags = '0;
      pair_count = '0;
      import_count = '0;
      drop_count = '0;
      drain_count = '0;
      loose_atoms = 0;
      // the copy after the memory clear carries the fabric registers as they are
      force_scale = fabric_force_scale;
      energy_scale = fabric_energy_scale;
      copy_pending = 1'b0;
      cut_valid = 1'b0;
    endfunction

    // configuration copy
    function void write_force_scale(input logic [7:0] value);
      fabric_force_scale = signed_byte(value);
      force_scale_written = 1'b1;
      copy_pending = 1'b1;
    endfunction

    function void write_energy_scale(input logic [7:0] value);
      fabric_energy_scale = signed_byte(value);
      energy_scale_written = 1'b1;
      copy_pending = 1'b1;
    endfunction

    function void take_config();
      if (force_scale_written) begin
        force_scale = fabric_force_scale;
        cut_force_scale = fabric_force_scale;
      end
      if (energy_scale_written) begin
        energy_scale = fabric_energy_scale;
        cut_energy_scale = fabric_energy_scale;
      end
      if (cut_force_scale == force_scale && cut_energy_scale == energy_scale)
        cut_valid = 1'b0;
      copy_pending = 1'b0;
    endfunction

    function void fabric_reset();
      if (copy_pending) begin
        cut_valid = 1'b1;
        cut_choice = -1;
        cut_force_scale = force_scale_written ? fabric_force_scale : force_scale;
        cut_energy_scale = energy_scale_written ? fabric_energy_scale : energy_scale;
      end
      fabric_force_scale = 0;
      fabric_energy_scale = 0;
      force_scale_written = 1'b0;
      energy_scale_written = 1'b0;
      copy_pending = 1'b0;
    endfunction

    // updates
    function void add(int slot, sums_t value);
      for (int lane = 0; lane < 4; lane++)
        total[slot][lane] = total[slot][lane] + value[lane];
      if (window_open && !seen[slot])
        unsure[slot].push_back(value);
    endfunction

    function void half_update(int port, int slot, logic [31:0] fx, logic [31:0] fy, logic [31:0] fz,
                              logic [31:0] energy);
      sums_t value;
      sums_t other;
      bit fault;
      bit other_fault;
      logic [31:0] component [4];

      if (slot >= slots()) begin
        drop_flags[port] = 1'b1;
        drop_count = drop_count + 32'd1;
        return;
      end
      component[0] = fx;
      component[1] = fy;
      component[2] = fz;
      component[3] = energy;
      for (int lane = 0; lane < 4; lane++) begin
        value[lane] = conv(component[lane], lane == 3 ? energy_scale - 1 : force_scale, fault);
        if (fault)
          range_flags[4 * (slot / 128) + lane] = 1'b1;
        if (cut_valid) begin
          other[lane] = conv(component[lane], lane == 3 ? cut_energy_scale - 1 : cut_force_scale, other_fault);
          cut_offset[slot][lane] = cut_offset[slot][lane] + other[lane] - value[lane];
        end
      end
      cut_touched[slot] = cut_touched[slot] || cut_valid;
      add(slot, value);
    endfunction

    function void pair(int port, logic [147:0] data);
      logic [31:0] fx;
      logic [31:0] fy;
      logic [31:0] fz;
      logic [31:0] energy;

      fx = data[51:20];
      fy = data[83:52];
      fz = data[115:84];
      energy = data[147:116];
      pair_count = pair_count + 32'd1;
      half_update(port, int'(data[9:0]), fx, fy, fz, energy);
      half_update(port, int'(data[19:10]), fx ^ 32'h8000_0000, fy ^ 32'h8000_0000, fz ^ 32'h8000_0000, energy);
    endfunction

    function void import_word(logic [265:0] data);
      int slot;

      slot = int'(data[9:0]);
      import_count = import_count + 32'd1;
      if (slot >= slots()) begin
        drop_flags[4] = 1'b1;
        drop_count = drop_count + 32'd1;
        return;
      end
      add(slot, data[265:10]);
    endfunction

    // drain windows
    function void open_window();
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        seen[slot] = 1'b0;
        unsure[slot].delete();
      end
      window_open = 1'b1;
    endfunction

    function void close_window();
      window_open = 1'b0;
      for (int slot = 0; slot < MAX_SLOTS; slot++)
        unsure[slot].delete();
    endfunction

    function sums_t remaining(int slot);
      sums_t value;
      for (int lane = 0; lane < 4; lane++)
        value[lane] = total[slot][lane] - drained[slot][lane];
      return value;
    endfunction

    function bit lane_checked(int slot, int lane);
      return !(exclude_valid && slot == exclude_slot && lane == exclude_lane);
    endfunction

    function bit sums_match(int slot, sums_t expected, sums_t seen_value);
      for (int lane = 0; lane < 4; lane++)
        if (lane_checked(slot, lane) && expected[lane] !== seen_value[lane])
          return 1'b0;
      return 1'b1;
    endfunction

    // An update accepted while the window is open may be in this drain or the
    // next one, so every subset of those updates is tried.
    function bit drain_atom(logic [265:0] data, output string message);
      int slot;
      sums_t value;
      sums_t base;
      sums_t candidate;
      int count;
      int choice;
      bit found;

      slot = int'(data[9:0]);
      value = data[265:10];
      message = "";
      drain_count = drain_count + 32'd1;
      base = remaining(slot);
      count = unsure[slot].size();
      for (int index = 0; index < count; index++)
        for (int lane = 0; lane < 4; lane++)
          base[lane] = base[lane] - unsure[slot][index][lane];

      found = 1'b0;
      choice = 0;
      if (count > MAX_SUBSET) begin
        found = 1'b1;
        loose_atoms++;
      end else begin
        for (int option = 0; option < (cut_touched[slot] ? 2 : 1) && !found; option++) begin
          if (cut_touched[slot] && cut_choice >= 0 && option != cut_choice)
            continue;
          for (int mask = 0; mask < (1 << count) && !found; mask++) begin
            candidate = base;
            if (option == 1)
              for (int lane = 0; lane < 4; lane++)
                candidate[lane] = candidate[lane] + cut_offset[slot][lane];
            for (int index = 0; index < count; index++)
              if (mask[index])
                for (int lane = 0; lane < 4; lane++)
                  candidate[lane] = candidate[lane] + unsure[slot][index][lane];
            found = sums_match(slot, candidate, value);
          end
          if (found)
            choice = option;
        end
      end

      // the old or the new word of a cut copy, the same for every slot
      if (found && cut_touched[slot]) begin
        if (choice == 1)
          for (int lane = 0; lane < 4; lane++)
            total[slot][lane] = total[slot][lane] + cut_offset[slot][lane];
        if (cut_offset[slot] != '0 && cut_choice < 0) begin
          cut_choice = choice;
          if (cut_valid && choice == 1) begin
            force_scale = cut_force_scale;
            energy_scale = cut_energy_scale;
          end
          cut_valid = 1'b0;
        end
      end
      if (!found && cut_touched[slot])
        message = $sformatf("slot %0d at neither the old scales nor the new ones (%0d, %0d) of a cut copy, ", slot,
                            cut_force_scale, cut_energy_scale);
      cut_touched[slot] = 1'b0;
      cut_offset[slot] = '0;
      if (!found)
        message = {message, $sformatf("slot %0d expected fx %h fy %h fz %h energy %h (%0d unsure updates) seen fx %h fy %h fz %h energy %h",
                            slot, base[0], base[1], base[2], base[3], count, value[0], value[1], value[2], value[3])};

      for (int lane = 0; lane < 4; lane++)
        drained[slot][lane] = drained[slot][lane] + value[lane];
      if (exclude_valid && slot == exclude_slot)
        drained[slot][exclude_lane] = total[slot][exclude_lane];
      seen[slot] = 1'b1;
      unsure[slot].delete();
      return found;
    endfunction

    function int unbalanced_slots(output string message);
      int count;
      sums_t rest;

      count = 0;
      message = "";
      for (int slot = 0; slot < slots(); slot++) begin
        rest = remaining(slot);
        for (int lane = 0; lane < 4; lane++)
          if (lane_checked(slot, lane) && rest[lane] != 64'd0) begin
            if (count == 0)
              message = $sformatf("slot %0d lane %0d total %h drained %h", slot, lane, total[slot][lane],
                                  drained[slot][lane]);
            count++;
          end
      end
      return count;
    endfunction
  endclass

endpackage
