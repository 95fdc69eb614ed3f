// Fault injection for the SRAM macro models, chosen by plusargs
module sram_faults #(
  parameter int ADDR_WIDTH = 9,
  parameter int READ_DELAY = 3
) (
  input logic                  clk0,
  input logic                  clk1,
  input logic                  csb0,
  input logic                  web0,
  input logic [3:0]            wmask0,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic [31:0]           din0,
  input logic                  csb1,
  input logic [ADDR_WIDTH-1:0] addr1,
  ref   logic [31:0]           mem[0:(1 << ADDR_WIDTH) - 1],
  ref   logic [31:0]           dout1
);

  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    COUPLING_FLIP,
    COUPLING_SET,
    ADDRESS_ALIAS,
    ADDRESS_LOST,
    ADDRESS_LOST_HELD
  } fault_kind_t;

  localparam int WORDS = 1 << ADDR_WIDTH;

  // Memory numbers as in BIST_START
  localparam string MEMORY_NAMES[8] = '{"store0", "store1", "pool0", "pool1", "bank0", "bank1", "bank2", "bank3"};
  localparam string CLASS_NAMES[7] = '{"stuck0", "stuck1", "transition", "coupling", "alias", "lost", "lost_held"};
  localparam string KIND_NAMES[10] = '{"none", "stuck0", "stuck1", "no_rise", "no_fall", "coupling_flip", "coupling_set",
                                       "address_alias", "address_lost", "address_lost_held"};

  // Plan
  int          memory;
  int          port;
  fault_kind_t round_kinds[$];

  // March tracking
  int          marches;
  int          zero_writes;
  int          idle_cycles;
  bit          marching;

  // Fault in force
  fault_kind_t kind;
  int unsigned address;
  int unsigned other_address;
  int          bit_index;
  int          other_bit;
  int          effects;
  int          address_reads;
  logic        held_bit;
  logic [31:0] held_word;
  logic        other_held;
  logic        read_held;
  bit          read_seen;

  // First of the memory names in an instance path, whatever its hierarchy separator
  function automatic int path_memory(string path);
    for (int start = 0; start < path.len(); start++)
      foreach (MEMORY_NAMES[i]) begin
        int length;
        length = MEMORY_NAMES[i].len();
        if (start + length <= path.len() && path.substr(start, start + length - 1) == MEMORY_NAMES[i])
          return i;
      end
    return -1;
  endfunction

  function automatic void split_list(string text, ref string items[$]);
    int first;
    items.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > first)
          items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // A class of two kinds takes them in turn from round to round
  function automatic fault_kind_t class_kind(int class_number, int round);
    case (class_number)
      0: return STUCK_0;
      1: return STUCK_1;
      2: return (round % 2 == 0) ? NO_RISE : NO_FALL;
      3: return (round % 2 == 0) ? COUPLING_FLIP : COUPLING_SET;
      4: return ADDRESS_ALIAS;
      5: return ADDRESS_LOST;
      default: return ADDRESS_LOST_HELD;
    endcase
  endfunction

  // +stuck0=store0,pool1,bank2 gives store0 a stuck-at-0 fault in its first march, pool1 in its second and bank2 in
  // its third. +port=1 moves every fault into port 1's read path.
  initial begin
    memory = path_memory($sformatf("%m"));
    port = 0;
    void'($value$plusargs("port=%d", port));
    foreach (CLASS_NAMES[c]) begin
      string text;
      string items[$];
      if (!$value$plusargs({CLASS_NAMES[c], "=%s"}, text))
        continue;
      if (port == 1 && c == 3)
        $error("port 1 only reads, so it has no coupling fault");
      if (port == 0 && c == 6)
        $error("lost_held is a fault of port 1's read outputs");
      split_list(text, items);
      foreach (items[round])
        if (memory >= 0 && items[round] == MEMORY_NAMES[memory]) begin
          while (round_kinds.size() <= round)
            round_kinds.push_back(NO_FAULT);
          if (round_kinds[round] != NO_FAULT)
            $error("%s carries two faults in round %0d", MEMORY_NAMES[memory], round + 1);
          round_kinds[round] = class_kind(c, round);
        end
    end
    if (round_kinds.size() > 0 && memory < 0)
      $error("no memory name in %m");
  end

  function automatic void set_cell(int unsigned word, int position, logic value);
    if (mem[word][position] !== value) begin
      mem[word][position] = value;
      effects++;
    end
  endfunction

  // The march's fault, placed by round and memory
  function automatic void begin_march();
    int step;
    marches++;
    marching = 1;
    kind = (marches <= round_kinds.size()) ? round_kinds[marches - 1] : NO_FAULT;
    if (kind == NO_FAULT)
      return;
    step = (marches - 1) * 8 + memory;
    address = (37 * step + 90) % WORDS;
    bit_index = (11 * step + 5) % 32;

    // The other word lies below the faulty one for even steps and above it for odd ones
    other_address = (step % 2 == 0) ? (address + WORDS - 29) % WORDS : (address + 29) % WORDS;
    other_bit = (bit_index + 7) % 32;

    effects = 0;
    address_reads = 0;
    read_seen = 0;
    if (port == 0 && kind == ADDRESS_ALIAS)
      mem[address] = mem[other_address];
    held_bit = mem[address][bit_index];
    held_word = mem[address];
    other_held = mem[other_address][other_bit];
  endfunction

  function automatic void end_march();
    string text;
    marching = 0;
    if (kind == NO_FAULT)
      return;
    text = $sformatf("%s on %s port %0d in march %0d, word %03h bit %0d", KIND_NAMES[kind], MEMORY_NAMES[memory], port,
                     marches, address, bit_index);
    if (kind inside {COUPLING_FLIP, COUPLING_SET})
      text = {text, $sformatf(" from word %03h bit %0d", other_address, other_bit)};
    if (kind == ADDRESS_ALIAS)
      text = {text, $sformatf(" with word %03h", other_address)};
    text = {text, $sformatf(", %0d cells or reads changed", effects)};
    if (port == 1 && kind inside {ADDRESS_ALIAS, ADDRESS_LOST, ADDRESS_LOST_HELD})
      text = {text, $sformatf(", %0d reads of the word", address_reads)};
    $display("sram fault: %s", text);
    kind = NO_FAULT;
  endfunction

  // Half a nanosecond after the falling edge. A march starts with a zero write to every word in address order, which
  // operation never makes, and ends with the first idle cycles, because the engine accesses a port in every cycle.
  always @(negedge clk0) begin
    bit zero_write;
    #0.5;
    zero_write = !csb0 && !web0 && wmask0 == 4'hF && din0 == '0;
    if (zero_write && int'(addr0) == zero_writes)
      zero_writes++;
    else if (zero_write && addr0 == '0)
      zero_writes = 1;
    else
      zero_writes = 0;
    if (zero_writes == WORDS) begin
      zero_writes = 0;
      begin_march();
    end
    idle_cycles = (csb0 && csb1) ? idle_cycles + 1 : 0;
    if (marching && idle_cycles >= 2)
      end_march();

    // Cell faults act when a port 0 write has landed and before the next read samples the array
    if (kind != NO_FAULT && port == 0) begin
      case (kind)
        STUCK_0: set_cell(address, bit_index, 1'b0);
        STUCK_1: set_cell(address, bit_index, 1'b1);

        NO_RISE, NO_FALL: begin
          logic now;
          now = mem[address][bit_index];
          if ((kind == NO_RISE && !held_bit && now) || (kind == NO_FALL && held_bit && !now))
            set_cell(address, bit_index, held_bit);
          else
            held_bit = now;
        end

        // A rising write on the aggressor bit flips or sets the victim bit
        COUPLING_FLIP, COUPLING_SET: begin
          logic now;
          now = mem[other_address][other_bit];
          if (!other_held && now)
            set_cell(address, bit_index, (kind == COUPLING_FLIP) ? !mem[address][bit_index] : 1'b1);
          other_held = now;
        end

        // The two addresses share one word
        ADDRESS_ALIAS: begin
          if (mem[address] !== held_word) begin
            mem[other_address] = mem[address];
            effects++;
          end else if (mem[other_address] !== held_word) begin
            mem[address] = mem[other_address];
            effects++;
          end
          held_word = mem[address];
        end

        // The address selects no word, so writes are lost
        ADDRESS_LOST: begin
          if (mem[address] !== held_word) begin
            mem[address] = held_word;
            effects++;
          end
        end

        default: ;
      endcase
    end
  end

  // Port 1 read path faults rewrite the read data after the model has driven it
  always @(negedge clk1) begin
    if (kind != NO_FAULT && port == 1 && !csb1) begin
      int unsigned read_address;
      logic [31:0] word;
      read_address = addr1;
      #(real'(READ_DELAY) + 0.5);
      word = dout1;
      case (kind)
        STUCK_0: word[bit_index] = 1'b0;
        STUCK_1: word[bit_index] = 1'b1;

        // A slow read bit keeps the value of the read before
        NO_RISE: if (read_seen && !read_held) word[bit_index] = 1'b0;
        NO_FALL: if (read_seen && read_held) word[bit_index] = 1'b1;
        ADDRESS_ALIAS: if (read_address == address) word = mem[other_address];

        // No word line rises, so the sense amplifiers see the precharged bit lines
        ADDRESS_LOST: if (read_address == address) word = '1;

        // No word line rises and the outputs keep the last word read. Every March C- read expects the value of the
        // read before it, except at the first word of an element, so the march sees this only at word 0 or N - 1.
        ADDRESS_LOST_HELD: if (read_address == address && read_seen) word = held_word;
        default: ;
      endcase
      if (read_address == address)
        address_reads++;
      if (word !== dout1) begin
        dout1 = word;
        effects++;
      end
      read_held = word[bit_index];
      held_word = word;
      read_seen = 1;
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_faults #(.ADDR_WIDTH(ADDR_WIDTH), .READ_DELAY(DELAY)) u_faults (
  .clk0   (clk0),
  .clk1   (clk1),
  .csb0   (csb0_reg),
  .web0   (web0_reg),
  .wmask0 (wmask0_reg),
  .addr0  (addr0_reg),
  .din0   (din0_reg),
  .csb1   (csb1_reg),
  .addr1  (addr1_reg),
  .mem    (mem),
  .dout1  (dout1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_faults #(.ADDR_WIDTH(ADDR_WIDTH), .READ_DELAY(DELAY)) u_faults (
  .clk0   (clk0),
  .clk1   (clk1),
  .csb0   (csb0_reg),
  .web0   (web0_reg),
  .wmask0 (wmask0_reg),
  .addr0  (addr0_reg),
  .din0   (din0_reg),
  .csb1   (csb1_reg),
  .addr1  (addr1_reg),
  .mem    (mem),
  .dout1  (dout1)
);
