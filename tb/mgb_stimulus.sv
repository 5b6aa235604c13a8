package mgb_stimulus;
  import mgb_model::*;

  typedef struct {
    bit [511:0] header;
    bit [63:0] meta;
  } stimulus_t;

  typedef struct {
    bit [1:0] l3_kind;
    bit [127:0] mgid;
    int set;
    int way;
    bit [15:0] mlid;
  } group_t;

  // RANDOM NUMBERS
  // A generator of its own keeps every run repeatable from its seed alone.
  class mgb_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    endfunction

    function bit [31:0] random32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function bit [511:0] window();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = random32();
      return value;
    endfunction
  endclass

  // TABLES WANTED BY A RUN
  class mgb_tables;

    mgb_random numbers;
    group_t groups [$];
    bit [255:0] want_key_a [SETS];
    bit [255:0] want_key_b [SETS];
    bit [63:0] want_mlid [SETS];
    bit set_used [SETS];
    bit [63:0] want_head [PORTS][SETS];
    bit [127:0] want_node [PORTS][NODES];
    bit node_used [PORTS][NODES];
    bit [255:0] want_template [PORTS][TEMPLATES];
    bit template_used [PORTS][TEMPLATES];
    int free_nodes [PORTS][$];
    int template_index [$];                     // templates in use, the same on every slice
    int sets [$];                               // sets handed out so far
    string problem;

    function new(mgb_random source);
      numbers = source;
      clear();
    endfunction

    function void clear();
      groups.delete();
      problem = "";
      for (int s = 0; s < SETS; s++) begin
        want_key_a[s] = '0;
        want_key_b[s] = '0;
        want_mlid[s] = '0;
        set_used[s] = 0;
      end
      for (int k = 0; k < PORTS; k++) begin
        free_nodes[k].delete();
        for (int s = 0; s < SETS; s++)
          want_head[k][s] = '0;
        for (int n = 0; n < NODES; n++) begin
          want_node[k][n] = '0;
          node_used[k][n] = 0;
          free_nodes[k].push_back(n);
        end
        for (int i = NODES - 1; i > 0; i--) begin
          int j;
          int swap;
          j = numbers.below(i + 1);
          swap = free_nodes[k][i];
          free_nodes[k][i] = free_nodes[k][j];
          free_nodes[k][j] = swap;
        end
        for (int t = 0; t < TEMPLATES; t++) begin
          want_template[k][t] = '0;
          template_used[k][t] = 0;
        end
      end
      template_index.delete();
      sets.delete();
    endfunction

    function bit [255:0] random_template();
      bit [255:0] value;
      value = {numbers.random128(), numbers.random128()};
      value[7:0] = 8'h00;
      return value;
    endfunction

    // Every second index is the complement of the one before, so that each address bit
    // takes both values.
    function int new_template_index();
      int index;
      if (template_index.size() % 2 == 1)
        index = 63 - template_index[template_index.size() - 1];
      else
        index = numbers.below(TEMPLATES);
      while (template_used[0][index])
        index = (index + 1) % TEMPLATES;
      return index;
    endfunction

    function void make_templates(int count);
      for (int t = 0; t < count; t++) begin
        int index;
        index = new_template_index();
        template_index.push_back(index);
        for (int k = 0; k < PORTS; k++) begin
          want_template[k][index] = random_template();
          template_used[k][index] = 1;
        end
      end
    endfunction

    // Rows one address bit away from a template, written on every slice. A stuck address
    // bit then folds two written rows into one.
    function void make_neighbour_templates(int index, ref int neighbours [$]);
      neighbours.delete();
      for (int bit_index = 0; bit_index < $clog2(TEMPLATES); bit_index++) begin
        int neighbour;
        neighbour = index ^ (1 << bit_index);
        neighbours.push_back(neighbour);
        if (!template_used[0][neighbour])
          for (int k = 0; k < PORTS; k++) begin
            want_template[k][neighbour] = random_template();
            template_used[k][neighbour] = 1;
          end
      end
    endfunction

    // A template that traffic never uses
    function int spare_template();
      int index;
      index = numbers.below(TEMPLATES);
      while (template_used[0][index])
        index = (index + 1) % TEMPLATES;
      return index;
    endfunction

    // Sets are handed out at random and never twice. The second is the complement of the
    // first, so that each set address bit takes both values.
    function int next_set();
      int set;
      bit taken;
      set = (sets.size() == 1) ? 255 - sets[0] : numbers.below(SETS);
      do begin
        taken = 0;
        foreach (sets[i])
          if (sets[i] == set)
            taken = 1;
        if (taken)
          set = (set + 1) % SETS;
      end while (taken);
      sets.push_back(set);
      return set;
    endfunction

    // The last byte is chosen so that the identifier falls into the wanted set.
    function bit [127:0] make_mgid(bit [1:0] l3_kind, int set);
      bit [127:0] mgid;
      bit duplicate;
      do begin
        case (l3_kind)
          2'd0: mgid = {8'hFF, 4'h1, 4'(numbers.random32()), 16'h401B, 16'(numbers.random32()), 48'h0, 4'h0,
                        28'(numbers.random32())};
          2'd1: mgid = {8'hFF, 4'h1, 4'(numbers.random32()), 16'h601B, 16'(numbers.random32()),
                        80'(numbers.random128())};
          default: mgid = {8'hFF, 120'(numbers.random128())};
        endcase
        mgid[7:0] = 8'h00;
        mgid[7:0] = set_hash(mgid) ^ 8'(set);
        duplicate = 0;
        foreach (groups[i])
          if (groups[i].mgid == mgid)
            duplicate = 1;
      end while (duplicate);
      return mgid;
    endfunction

    function void place_key(int set, int way, bit [127:0] key, bit [15:0] mlid);
      if (way < 2)
        want_key_a[set][128 * way +: 128] = key;
      else
        want_key_b[set][128 * (way - 2) +: 128] = key;
      want_mlid[set][16 * way +: 16] = mlid;
      set_used[set] = 1;
    endfunction

    function int add_group(bit [1:0] l3_kind, int set, int way);
      group_t group;
      group.l3_kind = l3_kind;
      group.set = set;
      group.way = way;
      group.mgid = make_mgid(l3_kind, set);
      group.mlid = 16'(numbers.random32());
      place_key(set, way, group.mgid, group.mlid);
      groups.push_back(group);
      return groups.size() - 1;
    endfunction

    function void set_head(int slice, int group, bit valid, int first_node);
      want_head[slice][groups[group].set][16 * groups[group].way +: 16] = head_entry(valid, 8'(first_node));
    endfunction

    function member_t new_member(int slice);
      member_t member;
      member.valid = 1;
      member.lid = 16'(numbers.random32());
      member.qp = 24'(numbers.random32());
      member.template_index = 6'(template_index[numbers.below(template_index.size())]);
      return member;
    endfunction

    function member_t no_member();
      member_t member;
      member = '0;
      return member;
    endfunction

    function int take_node(int slice);
      int node;
      if (free_nodes[slice].size() == 0) begin
        problem = $sformatf("no free node left in slice %0d", slice);
        return 0;
      end
      node = free_nodes[slice].pop_front();
      node_used[slice][node] = 1;
      return node;
    endfunction

    function void claim_node(int slice, int node);
      for (int i = 0; i < free_nodes[slice].size(); i++)
        if (free_nodes[slice][i] == node) begin
          free_nodes[slice].delete(i);
          break;
        end
      node_used[slice][node] = 1;
    endfunction

    function void set_node(int slice, int node, member_t first, member_t second, int next_node,
                           bit end_of_chain);
      want_node[slice][node] = node_row(first, second, 8'(next_node), end_of_chain);
      node_used[slice][node] = 1;
    endfunction

    // Two slots to a node, in order. An invalid slot leaves a hole in its node.
    function void build_chain(int slice, int group, member_t slots [$]);
      int nodes [$];
      int count;
      if (slots.size() == 0) begin
        set_head(slice, group, 0, 0);
        return;
      end
      count = (slots.size() + 1) / 2;
      for (int i = 0; i < count; i++)
        nodes.push_back(take_node(slice));
      for (int i = 0; i < count; i++) begin
        member_t second;
        second = (2 * i + 1 < slots.size()) ? slots[2 * i + 1] : no_member();
        set_node(slice, nodes[i], slots[2 * i], second, (i + 1 < count) ? nodes[i + 1] : 0, i + 1 == count);
      end
      set_head(slice, group, 1, nodes[0]);
    endfunction

    function void random_chain(int slice, int group, int most, int hole_percent);
      member_t slots [$];
      int members;
      members = numbers.between(0, most);
      while (members > 0) begin
        if (numbers.chance(hole_percent)) begin
          slots.push_back(no_member());
        end else begin
          slots.push_back(new_member(slice));
          members--;
        end
      end
      build_chain(slice, group, slots);
    endfunction

    // HEADERS
    function stimulus_t make_header(int group, int l2_kind);
      stimulus_t item;
      window_bytes_t bytes;
      int offset;
      bit [127:0] mgid;
      mgid = groups[group].mgid;
      item.header = numbers.window();
      item.meta = {numbers.random32(), numbers.random32()};
      item.meta[1:0] = (l2_kind < 0) ? 2'(numbers.below(4)) : 2'(l2_kind);
      item.meta[3:2] = groups[group].l3_kind;
      offset = l3_offset(item.meta);
      bytes = unpack_window(item.header);
      case (groups[group].l3_kind)
        2'd0: begin
          item.meta[47:44] = mgid[115:112];
          item.meta[63:48] = mgid[95:80];
          put_field(bytes, offset + 16, 4, 128'({4'(numbers.random32()), mgid[27:0]}));
        end
        2'd1: begin
          item.meta[47:44] = mgid[115:112];
          item.meta[63:48] = mgid[95:80];
          put_field(bytes, offset + 24, 6, 128'(48'({numbers.random32(), numbers.random32()})));
          put_field(bytes, offset + 30, 10, 128'(mgid[79:0]));
        end
        default: put_field(bytes, offset + 24, 16, mgid);
      endcase
      item.header = pack_window(bytes);
      if (group_id(item.header, item.meta) != mgid)
        problem = $sformatf("header for group %0d does not carry its identifier", group);
      return item;
    endfunction

    // A header of L3 kind 3 is built so that every reading of its window falls into a set
    // that was written, to keep unknown rows away from the lookup.
    function stimulus_t make_none_header(int set);
      stimulus_t item;
      window_bytes_t bytes;
      int offset;
      bit [7:0] partial;
      item.header = numbers.window();
      item.meta = {numbers.random32(), numbers.random32()};
      item.meta[3:2] = 2'd3;
      offset = l3_offset(item.meta);
      bytes = unpack_window(item.header);

      partial = 8'hFF ^ {4'h1, item.meta[47:44]} ^ 8'h40 ^ 8'h1B ^ item.meta[63:56] ^ item.meta[55:48]
                ^ {4'h0, bytes[offset + 16][3:0]} ^ bytes[offset + 17] ^ bytes[offset + 18];
      bytes[offset + 19] = partial ^ 8'(set);

      partial = 8'hFF ^ {4'h1, item.meta[47:44]} ^ 8'h60 ^ 8'h1B ^ item.meta[63:56] ^ item.meta[55:48];
      for (int i = 30; i < 39; i++)
        partial ^= bytes[offset + i];
      bytes[offset + 39] = partial ^ 8'(set);

      partial = 8'hFF ^ {4'h1, item.meta[47:44]} ^ 8'h60 ^ 8'h1B ^ item.meta[63:56] ^ item.meta[55:48];
      for (int i = 24; i < 29; i++)
        partial ^= bytes[offset + i];
      bytes[offset + 29] = partial;
      item.header = pack_window(bytes);
      return item;
    endfunction

    // A header whose identifier falls into a written set but matches no key.
    function stimulus_t make_miss_header(int set, bit [1:0] l3_kind);
      group_t stranger;
      stimulus_t item;
      stranger.l3_kind = l3_kind;
      stranger.mgid = make_mgid(l3_kind, set);
      stranger.set = set;
      stranger.way = 0;
      stranger.mlid = '0;
      groups.push_back(stranger);
      item = make_header(groups.size() - 1, -1);
      void'(groups.pop_back());
      return item;
    endfunction

    // A header whose identifier differs from a group's in one bit position of two bytes, so
    // that it falls into the group's set and matches no key.
    function stimulus_t make_near_miss_header(int group);
      group_t stranger;
      stimulus_t item;
      int positions [$];
      int first;
      int second;
      int position;
      stranger = groups[group];
      case (stranger.l3_kind)
        2'd0: positions = '{0, 1, 2, 10, 11};
        2'd1: positions = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
        default: positions = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
      endcase
      first = numbers.below(positions.size());
      second = (first + 1 + numbers.below(positions.size() - 1)) % positions.size();
      position = numbers.below(8);
      stranger.mgid[8 * positions[first] + position] ^= 1'b1;
      stranger.mgid[8 * positions[second] + position] ^= 1'b1;
      groups.push_back(stranger);
      item = make_header(groups.size() - 1, -1);
      void'(groups.pop_back());
      return item;
    endfunction

    // Sets of four groups with random chains
    function void random_groups(int count, int most, int hole_percent);
      for (int s = 0; s < count; s++) begin
        int set;
        set = next_set();
        for (int way = 0; way < 4; way++) begin
          int group;
          group = add_group(2'((4 * s + way) % 3), set, way);
          for (int k = 0; k < PORTS; k++)
            random_chain(k, group, most, hole_percent);
        end
      end
    endfunction

  endclass

endpackage
