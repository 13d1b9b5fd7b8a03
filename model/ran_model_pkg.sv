// Albatross-RAN reference model

package ran_model_pkg;

  // Sizes
  localparam int TILES = 8;
  localparam int LEAVES_PER_TILE = 8;
  localparam int LEAVES_PER_MID = 4;
  localparam int LEAVES = TILES * LEAVES_PER_TILE;
  localparam int TAGS = 256;
  localparam int TILE_REQUEST_WIDTH = 118;
  localparam int TILE_RESPONSE_WIDTH = 76;
  localparam int HOST_REQUEST_WIDTH = 128;
  localparam int HUB_REQUEST_CREDITS = 8;
  localparam int HUB_RESPONSE_CREDITS_MAX = 15;
  localparam int LEAF_CREDIT_MAX = 15;

  // Opcodes
  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_BROADCAST = 4'd3;
  localparam logic [3:0] OPCODE_CFG_READ = 4'd4;
  localparam logic [3:0] OPCODE_CFG_WRITE = 4'd5;

  // Response status
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DECODE_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RESET_ERROR = 2'd2;

  // Response kinds
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_CFG_READ = 2'b10;

  // Hub registers
  localparam int HUB_TILE_RANGE = 'h00;
  localparam int HUB_BIST_CONTROL = 'h10;
  localparam int HUB_BIST_STATUS = 'h11;
  localparam int HUB_DROPS = 'h12;

  // Tile registers
  localparam int TILE_MID_RANGE_A = 'h00;
  localparam int TILE_MID_RANGE_B = 'h01;
  localparam int TILE_LEAF_RANGE = 'h10;
  localparam int TILE_LEAF_CREDIT = 'h20;
  localparam int TILE_ROOT_DROPS = 'h30;
  localparam int TILE_MID_A_DROPS = 'h31;
  localparam int TILE_MID_B_DROPS = 'h32;

  // Register field masks
  localparam logic [63:0] RANGE_MASK = 64'h8003_FFFF_0003_FFFF;
  localparam logic [63:0] CREDIT_MASK = 64'h0000_0000_0000_000F;
  localparam logic [63:0] DROPS_MASK = 64'h0000_0000_0000_FFFF;
  localparam int DROPS_SATURATE = 'hFFFF;

  // BIST status bits
  localparam logic [63:0] BIST_RUNNING = 64'h1;
  localparam logic [63:0] BIST_DONE = 64'h2;
  localparam logic [63:0] BIST_FAILED = 64'h4;

  // Virus data patterns
  localparam logic [63:0] PATTERN_FIVES = 64'h5555_5555_5555_5555;
  localparam logic [63:0] PATTERN_TENS = 64'hAAAA_AAAA_AAAA_AAAA;

  // Packets, packed in port bit order
  typedef struct packed {
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [41:0] address;
    logic [63:0] data;
  } tile_request_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  status;
    logic [7:0]  tag;
    logic [63:0] data;
  } tile_response_t;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [59:0] address;
    logic [63:0] data;
  } host_request_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [63:0] data;
  } host_response_t;

  // Units that answer a tile read
  typedef enum int {
    SOURCE_ROOT,
    SOURCE_MID_A,
    SOURCE_MID_B
  } source_t;

  // One request expected at a leaf port
  typedef struct {
    int            leaf;
    tile_request_t request;
    int            credit_max;
    int            broadcast;
  } delivery_t;

  // Build a tile request
  function automatic tile_request_t make_tile_request(logic [3:0] opcode, logic [7:0] tag, logic [41:0] address,
                                                     logic [63:0] data);
    tile_request_t request;
    request.opcode = opcode;
    request.tag = tag;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  // Build a tile response
  function automatic tile_response_t make_tile_response(logic [1:0] kind, logic [1:0] status, logic [7:0] tag,
                                                       logic [63:0] data);
    tile_response_t response;
    response.kind = kind;
    response.status = status;
    response.tag = tag;
    response.data = data;
    return response;
  endfunction

  // Build a host request
  function automatic host_request_t make_host_request(logic [3:0] opcode, logic [59:0] address,
                                                     logic [63:0] data);
    host_request_t request;
    request.opcode = opcode;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  // Build a range register value
  function automatic logic [63:0] range_word(logic [17:0] base, logic [17:0] limit, bit enable = 1'b1);
    return {enable, 13'd0, limit, 14'd0, base};
  endfunction

  // Test a segment against a range register
  function automatic bit range_match(logic [63:0] range, logic [17:0] segment);
    return range[63] && segment >= range[17:0] && segment <= range[49:32];
  endfunction

  // Segment of a tile address compared by the root and mid routers
  function automatic logic [17:0] tile_segment(logic [41:0] address);
    return address[41:24];
  endfunction

  // Segment of a host address compared by the hub
  function automatic logic [17:0] host_segment(logic [59:0] address);
    return address[59:42];
  endfunction

  // Tile address of register offset in segment
  function automatic logic [41:0] tile_address(logic [17:0] segment, logic [23:0] offset);
    return {segment, offset};
  endfunction

  // Host address of a hub configuration register
  function automatic logic [59:0] hub_config_address(int register);
    return {48'd0, 1'b0, 3'd0, 8'(register)};
  endfunction

  // Host address of a tile configuration register
  function automatic logic [59:0] tile_config_address(int tile, int register);
    return {48'd0, 1'b1, 3'(tile), 8'(register)};
  endfunction

  // Tile address of a tile configuration register
  function automatic logic [41:0] tile_register_address(int register);
    return {34'd0, 8'(register)};
  endfunction

  // Opcode name for messages
  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OPCODE_READ: return "READ";
      OPCODE_WRITE: return "WRITE";
      OPCODE_BROADCAST: return "BROADCAST";
      OPCODE_CFG_READ: return "CFG_READ";
      OPCODE_CFG_WRITE: return "CFG_WRITE";
      default: return $sformatf("OPCODE_%0d", opcode);
    endcase
  endfunction

  // Tile request as text
  function automatic string tile_request_text(tile_request_t request);
    return $sformatf("%s tag %02h address %011h data %016h", opcode_name(request.opcode), request.tag,
                     request.address, request.data);
  endfunction

  // Tile response as text
  function automatic string tile_response_text(tile_response_t response);
    return $sformatf("kind %0b status %0d tag %02h data %016h", response.kind, response.status, response.tag,
                     response.data);
  endfunction

  // Deterministic xorshift generator, same sequence in every simulator
  class ran_random;
    local logic [63:0] state;

    // Seed the generator; zero is replaced
    function new(longint unsigned seed = 1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    // Next 64-bit value
    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform integer from low to high inclusive
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Registers of one testbench leaf; unwritten registers read as reset_value()
  class ran_leaf_store;
    int leaf;
    logic [63:0] registers[logic [41:0]];

    // Leaf number within the network (8*tile + leaf in the tile)
    function new(int leaf = 0);
      this.leaf = leaf;
    endfunction

    // Value of a register that was never written since reset
    static function logic [63:0] reset_value(int leaf, logic [41:0] address);
      return {8'hC0, 8'(leaf), 6'd0, address};
    endfunction

    // Read a register
    function logic [63:0] read(logic [41:0] address);
      if (registers.exists(address)) return registers[address];
      return reset_value(leaf, address);
    endfunction

    // Write a register
    function void write(logic [41:0] address, logic [63:0] data);
      registers[address] = data;
    endfunction

    // Return every register to its reset value, as a core reset does
    function void clear();
      registers.delete();
    endfunction
  endclass

  // Tile configuration registers and address decode
  class ran_tile_config;
    logic [63:0] mid_range[2];
    logic [63:0] leaf_range[LEAVES_PER_TILE];
    int          credit_max[LEAVES_PER_TILE];
    int          root_drops;
    int          mid_drops[2];

    // Start from reset values
    function new();
      reset();
    endfunction

    // Reset values: ranges disabled, leaves absent, counters zero
    function void reset();
      foreach (mid_range[m]) mid_range[m] = '0;
      foreach (leaf_range[l]) leaf_range[l] = '0;
      foreach (credit_max[l]) credit_max[l] = 0;
      root_drops = 0;
      foreach (mid_drops[m]) mid_drops[m] = 0;
    endfunction

    // True for an offset listed in the tile register table
    static function bit listed(int offset);
      return offset == TILE_MID_RANGE_A || offset == TILE_MID_RANGE_B ||
             (offset >= TILE_LEAF_RANGE && offset < TILE_LEAF_RANGE + LEAVES_PER_TILE) ||
             (offset >= TILE_LEAF_CREDIT && offset < TILE_LEAF_CREDIT + LEAVES_PER_TILE) ||
             offset == TILE_ROOT_DROPS || offset == TILE_MID_A_DROPS || offset == TILE_MID_B_DROPS;
    endfunction

    // Unit that answers a CFG_READ of an offset
    static function source_t register_source(int offset);
      if (offset >= TILE_LEAF_RANGE && offset < TILE_LEAF_RANGE + LEAVES_PER_TILE)
        return (offset - TILE_LEAF_RANGE) < LEAVES_PER_MID ? SOURCE_MID_A : SOURCE_MID_B;
      if (offset >= TILE_LEAF_CREDIT && offset < TILE_LEAF_CREDIT + LEAVES_PER_TILE)
        return (offset - TILE_LEAF_CREDIT) < LEAVES_PER_MID ? SOURCE_MID_A : SOURCE_MID_B;
      if (offset == TILE_MID_A_DROPS) return SOURCE_MID_A;
      if (offset == TILE_MID_B_DROPS) return SOURCE_MID_B;
      return SOURCE_ROOT;
    endfunction

    // Read a register; returns 0 for an unlisted offset
    function bit read_register(int offset, output logic [63:0] data);
      data = '0;
      if (offset == TILE_MID_RANGE_A) data = mid_range[0];
      else if (offset == TILE_MID_RANGE_B) data = mid_range[1];
      else if (offset >= TILE_LEAF_RANGE && offset < TILE_LEAF_RANGE + LEAVES_PER_TILE)
        data = leaf_range[offset - TILE_LEAF_RANGE];
      else if (offset >= TILE_LEAF_CREDIT && offset < TILE_LEAF_CREDIT + LEAVES_PER_TILE)
        data = 64'(credit_max[offset - TILE_LEAF_CREDIT]);
      else if (offset == TILE_ROOT_DROPS) data = 64'(root_drops);
      else if (offset == TILE_MID_A_DROPS) data = 64'(mid_drops[0]);
      else if (offset == TILE_MID_B_DROPS) data = 64'(mid_drops[1]);
      else return 1'b0;
      return 1'b1;
    endfunction

    // Write a register; unlisted and read-only offsets are ignored
    function void write_register(int offset, logic [63:0] data);
      if (offset == TILE_MID_RANGE_A) mid_range[0] = data & RANGE_MASK;
      else if (offset == TILE_MID_RANGE_B) mid_range[1] = data & RANGE_MASK;
      else if (offset >= TILE_LEAF_RANGE && offset < TILE_LEAF_RANGE + LEAVES_PER_TILE)
        leaf_range[offset - TILE_LEAF_RANGE] = data & RANGE_MASK;
      else if (offset >= TILE_LEAF_CREDIT && offset < TILE_LEAF_CREDIT + LEAVES_PER_TILE)
        credit_max[offset - TILE_LEAF_CREDIT] = int'(data[3:0]);
    endfunction

    // Mid router of a tile address: 0 (A), 1 (B) or -1 for no match
    function int select_mid(logic [41:0] address);
      for (int m = 0; m < 2; m++)
        if (range_match(mid_range[m], tile_segment(address))) return m;
      return -1;
    endfunction

    // Leaf of a tile address within mid router mid, or -1 for no match
    function int select_leaf(int mid, logic [41:0] address);
      for (int l = mid * LEAVES_PER_MID; l < (mid + 1) * LEAVES_PER_MID; l++)
        if (range_match(leaf_range[l], tile_segment(address))) return l;
      return -1;
    endfunction

    // A leaf with a credit maximum of zero is absent
    function bit leaf_present(int leaf);
      return credit_max[leaf] != 0;
    endfunction

    // Count a write dropped by the root router
    function void count_root_drop();
      if (root_drops < DROPS_SATURATE) root_drops++;
    endfunction

    // Count a write dropped by mid router mid
    function void count_mid_drop(int mid);
      if (mid_drops[mid] < DROPS_SATURATE) mid_drops[mid]++;
    endfunction
  endclass

  // Everything one tile request causes: leaf deliveries and the tile's answer
  class ran_tile_outcome;
    delivery_t      deliveries[$];
    bit             answered;
    tile_response_t response;
    source_t        source;

    // Empty outcome
    function new();
      answered = 1'b0;
      response = '0;
      source = SOURCE_ROOT;
    endfunction
  endclass

  // Sequential model of one tile and its eight leaf stores
  class ran_tile_model;
    int             tile;
    ran_tile_config config_registers;
    ran_leaf_store  stores[LEAVES_PER_TILE];
    int             broadcasts;

    // Tile number within the network, for the leaf stores' reset values
    function new(int tile = 0);
      this.tile = tile;
      config_registers = new();
      foreach (stores[l]) stores[l] = new(tile * LEAVES_PER_TILE + l);
      broadcasts = 0;
    endfunction

    // Core reset of the tile and its leaves
    function void reset();
      config_registers.reset();
      foreach (stores[l]) stores[l].clear();
    endfunction

    // Deliver a request to a leaf and apply it to the leaf's store
    local function void deliver(ran_tile_outcome outcome, int leaf, tile_request_t request, int broadcast);
      delivery_t delivery;
      delivery.leaf = leaf;
      delivery.request = request;
      delivery.credit_max = config_registers.credit_max[leaf];
      delivery.broadcast = broadcast;
      outcome.deliveries.push_back(delivery);
      if (request.opcode == OPCODE_READ)
        outcome.response = make_tile_response(KIND_READ, STATUS_OKAY, request.tag, stores[leaf].read(request.address));
      else
        stores[leaf].write(request.address, request.data);
    endfunction

    // Answer a request
    local function void answer(ran_tile_outcome outcome, logic [1:0] kind, logic [1:0] status, logic [7:0] tag,
                               logic [63:0] data, source_t source);
      outcome.answered = 1'b1;
      outcome.response = make_tile_response(kind, status, tag, data);
      outcome.source = source;
    endfunction

    // Apply one request that the tile takes from the hub, in hub order
    function ran_tile_outcome process(tile_request_t request);
      ran_tile_outcome outcome = new();
      int mid;
      int leaf;
      int offset;
      logic [63:0] data;
      source_t mid_source;

      mid = config_registers.select_mid(request.address);
      mid_source = mid == 1 ? SOURCE_MID_B : SOURCE_MID_A;
      leaf = mid < 0 ? -1 : config_registers.select_leaf(mid, request.address);
      offset = int'(request.address[7:0]);

      case (request.opcode)
        OPCODE_READ: begin
          if (mid < 0)
            answer(outcome, KIND_READ, STATUS_DECODE_ERROR, request.tag, '0, SOURCE_ROOT);
          else if (leaf < 0 || !config_registers.leaf_present(leaf))
            answer(outcome, KIND_READ, STATUS_DECODE_ERROR, request.tag, '0, mid_source);
          else begin
            deliver(outcome, leaf, request, -1);
            outcome.answered = 1'b1;
            outcome.source = mid_source;
          end
        end

        OPCODE_WRITE: begin
          if (mid < 0)
            config_registers.count_root_drop();
          else if (leaf < 0 || !config_registers.leaf_present(leaf))
            config_registers.count_mid_drop(mid);
          else
            deliver(outcome, leaf, request, -1);
        end

        OPCODE_BROADCAST: begin
          for (int l = 0; l < LEAVES_PER_TILE; l++)
            if (config_registers.leaf_present(l)) deliver(outcome, l, request, broadcasts);
          broadcasts++;
        end

        OPCODE_CFG_READ: begin
          if (config_registers.read_register(offset, data))
            answer(outcome, KIND_CFG_READ, STATUS_OKAY, request.tag, data, ran_tile_config::register_source(offset));
          else
            answer(outcome, KIND_CFG_READ, STATUS_DECODE_ERROR, request.tag, '0, SOURCE_ROOT);
        end

        OPCODE_CFG_WRITE: config_registers.write_register(offset, request.data);

        default: config_registers.count_root_drop();
      endcase

      return outcome;
    endfunction
  endclass

  // Hub configuration registers and tile decode
  class ran_hub_config;
    logic [63:0] tile_range[TILES];
    int          hub_drops;
    logic [63:0] bist_status;

    // Start from reset values
    function new();
      reset();
    endfunction

    // Reset values: ranges disabled, counters and BIST status zero
    function void reset();
      foreach (tile_range[t]) tile_range[t] = '0;
      hub_drops = 0;
      bist_status = '0;
    endfunction

    // Read a hub register; returns 0 for an unlisted offset. BIST_STATUS gives its final value.
    function bit read_register(int offset, output logic [63:0] data);
      data = '0;
      if (offset >= HUB_TILE_RANGE && offset < HUB_TILE_RANGE + TILES) data = tile_range[offset - HUB_TILE_RANGE];
      else if (offset == HUB_BIST_CONTROL) data = '0;
      else if (offset == HUB_BIST_STATUS) data = bist_status;
      else if (offset == HUB_DROPS) data = 64'(hub_drops);
      else return 1'b0;
      return 1'b1;
    endfunction

    // Write a hub register; a BIST start leaves BIST_STATUS at done without failures
    function void write_register(int offset, logic [63:0] data);
      if (offset >= HUB_TILE_RANGE && offset < HUB_TILE_RANGE + TILES)
        tile_range[offset - HUB_TILE_RANGE] = data & RANGE_MASK;
      else if (offset == HUB_BIST_CONTROL && data[0])
        bist_status = BIST_DONE;
    endfunction

    // Tile of a host address, or -1 for no match
    function int select_tile(logic [59:0] address);
      for (int t = 0; t < TILES; t++)
        if (range_match(tile_range[t], host_segment(address))) return t;
      return -1;
    endfunction

    // Count a request dropped by the hub
    function void count_drop();
      if (hub_drops < DROPS_SATURATE) hub_drops++;
    endfunction
  endclass

  // Everything one host request causes
  class ran_network_outcome;
    bit             answered;
    host_response_t response;
    logic [7:0]     tag;
    int             tiles[$];
    tile_request_t  tile_request;
    delivery_t      deliveries[$];

    // Empty outcome
    function new();
      answered = 1'b0;
      response = '0;
      tag = '0;
    endfunction
  endclass

  // Sequential model of the whole network: hub, eight tiles and 64 leaf stores.
  // Deliveries carry network leaf numbers (8*tile + leaf). Write combining can merge
  // WRITE deliveries and reorder writes to different groups; reads see host order.
  class ran_network_model;
    ran_hub_config hub;
    ran_tile_model tiles[TILES];
    logic [7:0]    next_tag;

    // Network at reset
    function new();
      hub = new();
      foreach (tiles[t]) tiles[t] = new(t);
      next_tag = '0;
    endfunction

    // Core reset: configuration, counters, tags and leaf stores
    function void reset();
      hub.reset();
      foreach (tiles[t]) tiles[t].reset();
      next_tag = '0;
    endfunction

    // Read a leaf register directly, for checks
    function logic [63:0] leaf_value(int leaf, logic [41:0] address);
      return tiles[leaf / LEAVES_PER_TILE].stores[leaf % LEAVES_PER_TILE].read(address);
    endfunction

    // Send a tile request to one tile and collect its effects
    local function void to_tile(ran_network_outcome outcome, int tile, tile_request_t request);
      ran_tile_outcome tile_outcome;
      delivery_t delivery;
      tile_outcome = tiles[tile].process(request);
      outcome.tiles.push_back(tile);
      outcome.tile_request = request;
      foreach (tile_outcome.deliveries[i]) begin
        delivery = tile_outcome.deliveries[i];
        delivery.leaf = tile * LEAVES_PER_TILE + delivery.leaf;
        outcome.deliveries.push_back(delivery);
      end
      if (tile_outcome.answered) begin
        outcome.answered = 1'b1;
        outcome.response.status = tile_outcome.response.status;
        outcome.response.data = tile_outcome.response.data;
      end
    endfunction

    // Answer from the hub itself
    local function void answer(ran_network_outcome outcome, logic [1:0] status, logic [63:0] data);
      outcome.answered = 1'b1;
      outcome.response.status = status;
      outcome.response.data = data;
    endfunction

    // Apply one host request in host order
    function ran_network_outcome process(host_request_t request);
      ran_network_outcome outcome = new();
      int tile;
      int offset;
      logic [63:0] data;

      if (request.opcode == OPCODE_READ || request.opcode == OPCODE_CFG_READ) begin
        outcome.tag = next_tag;
        next_tag++;
      end
      tile = hub.select_tile(request.address);
      offset = int'(request.address[7:0]);

      case (request.opcode)
        OPCODE_READ: begin
          if (tile < 0) answer(outcome, STATUS_DECODE_ERROR, '0);
          else to_tile(outcome, tile, make_tile_request(OPCODE_READ, outcome.tag, request.address[41:0], '0));
        end

        OPCODE_WRITE: begin
          if (tile < 0) hub.count_drop();
          else to_tile(outcome, tile, make_tile_request(OPCODE_WRITE, '0, request.address[41:0], request.data));
        end

        OPCODE_BROADCAST: begin
          for (int t = 0; t < TILES; t++)
            to_tile(outcome, t, make_tile_request(OPCODE_BROADCAST, '0, request.address[41:0], request.data));
        end

        OPCODE_CFG_READ: begin
          if (request.address[11])
            to_tile(outcome, int'(request.address[10:8]),
                    make_tile_request(OPCODE_CFG_READ, outcome.tag, tile_register_address(offset), '0));
          else if (hub.read_register(offset, data))
            answer(outcome, STATUS_OKAY, data);
          else
            answer(outcome, STATUS_DECODE_ERROR, '0);
        end

        OPCODE_CFG_WRITE: begin
          if (request.address[11])
            to_tile(outcome, int'(request.address[10:8]),
                    make_tile_request(OPCODE_CFG_WRITE, '0, tile_register_address(offset), request.data));
          else
            hub.write_register(offset, request.data);
        end

        default: hub.count_drop();
      endcase

      return outcome;
    endfunction
  endclass

endpackage
