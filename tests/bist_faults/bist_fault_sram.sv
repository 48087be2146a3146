// ----------------------------------------------------------------------------
// bist_fault_sram.sv : kit SRAM behaviour with injected cell faults
// ----------------------------------------------------------------------------

module bist_fault_sram #(
  parameter int    DATA_WIDTH = 64,
  parameter int    ADDR_WIDTH = 9,
  parameter string MACRO      = ""
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  input  logic [DATA_WIDTH-1:0] A_BM,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM,

  input  logic                  B_CLK,
  input  logic                  B_MEN,
  input  logic                  B_WEN,
  input  logic                  B_REN,
  input  logic [ADDR_WIDTH-1:0] B_ADDR,
  input  logic [DATA_WIDTH-1:0] B_DIN,
  input  logic [DATA_WIDTH-1:0] B_BM,
  output logic [DATA_WIDTH-1:0] B_DOUT,
  input  logic                  B_BIST_CLK,
  input  logic                  B_BIST_EN,
  input  logic                  B_BIST_MEN,
  input  logic                  B_BIST_WEN,
  input  logic                  B_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] B_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] B_BIST_BM
);

  import bist_fault_pkg::*;

  localparam int WORDS = 2 ** ADDR_WIDTH;

  typedef enum int {
    NO_FAULT,
    STUCK,
    COUPLING
  } fault_kind_t;

  // effect on the victim cell
  typedef enum int {
    SET_0,
    SET_1,
    INVERT
  } effect_t;

  typedef struct {
    fault_kind_t kind;
    int          address;
    int          bit_index;
    logic        value;
    int          victim_address;
    int          victim_bit;
    logic        rising;
    effect_t     effect;
  } fault_t;

  logic [DATA_WIDTH-1:0] memory [0:WORDS-1];
  logic [DATA_WIDTH-1:0] a_read;
  logic [DATA_WIDTH-1:0] b_read;
  fault_t                faults [SESSIONS];
  int                    session = -1;
  string                 path;

  // ==========================================================================
  // Fault list
  // ==========================================================================

  typedef string field_list_t[$];

  function automatic field_list_t split(input string text, input byte separator);
    field_list_t fields;
    int          start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    return fields;
  endfunction

  function automatic bit is_number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit selected(input string selector);
    field_list_t segments;
    if (selector == MACRO) return 1'b1;
    segments = split(path, ".");
    foreach (segments[i])
      if (segments[i] == selector) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int cell_number(input string text, input int limit, input string what,
                                     input string spec);
    if (!is_number(text) || text.atoi() >= limit)
      $fatal(1, "fault '%s': %s '%s' is not a number below %0d", spec, what, text, limit);
    return text.atoi();
  endfunction

  // +faultK=stuck:SELECTOR:ADDRESS:BIT:VALUE or
  // +faultK=coupling:SELECTOR:AGGRESSOR_ADDRESS:AGGRESSOR_BIT:VICTIM_ADDRESS:VICTIM_BIT:KIND,
  // taken only where SELECTOR is an instance on the path or the macro's name
  function automatic fault_t parse(input string spec);
    field_list_t fields;
    fault_t      fault;
    fields     = split(spec, ":");
    fault.kind = NO_FAULT;
    if (fields.size() == 5 && fields[0] == "stuck") begin
      if (!selected(fields[1])) return fault;
      fault.kind      = STUCK;
      fault.address   = cell_number(fields[2], WORDS, "address", spec);
      fault.bit_index = cell_number(fields[3], DATA_WIDTH, "bit", spec);
      fault.value     = 1'(cell_number(fields[4], 2, "value", spec));
    end else if (fields.size() == 7 && fields[0] == "coupling") begin
      if (!selected(fields[1])) return fault;
      fault.kind           = COUPLING;
      fault.address        = cell_number(fields[2], WORDS, "aggressor address", spec);
      fault.bit_index      = cell_number(fields[3], DATA_WIDTH, "aggressor bit", spec);
      fault.victim_address = cell_number(fields[4], WORDS, "victim address", spec);
      fault.victim_bit     = cell_number(fields[5], DATA_WIDTH, "victim bit", spec);
      case (fields[6])
        "up0":     begin fault.rising = 1'b1; fault.effect = SET_0;  end
        "up1":     begin fault.rising = 1'b1; fault.effect = SET_1;  end
        "down0":   begin fault.rising = 1'b0; fault.effect = SET_0;  end
        "down1":   begin fault.rising = 1'b0; fault.effect = SET_1;  end
        "upinv":   begin fault.rising = 1'b1; fault.effect = INVERT; end
        "downinv": begin fault.rising = 1'b0; fault.effect = INVERT; end
        default:   $fatal(1, "fault '%s': unknown coupling kind '%s'", spec, fields[6]);
      endcase
      // a victim in the aggressor's word would see the same write
      if (fault.victim_address == fault.address)
        $fatal(1, "fault '%s': victim and aggressor share a word", spec);
    end else begin
      $fatal(1, "fault '%s' is neither stuck:SELECTOR:ADDRESS:BIT:VALUE nor coupling:SELECTOR:AGGRESSOR_ADDRESS:AGGRESSOR_BIT:VICTIM_ADDRESS:VICTIM_BIT:KIND",
             spec);
    end
    return fault;
  endfunction

  initial begin
    string spec;
    path = $sformatf("%m");
    for (int k = 0; k < SESSIONS; k++) begin
      faults[k].kind = NO_FAULT;
      if ($value$plusargs($sformatf("fault%0d=%%s", k), spec)) begin
        faults[k] = parse(spec);
        if (faults[k].kind != NO_FAULT) begin
          placed[k]++;
          $display("INFO fault %0d (%s) placed in %s", k, spec, path);
        end
      end
    end
  end

  // Fault K is present from the rise of A_BIST_EN that starts session K
  // (counted from 0) until the next rise
  always @(posedge A_BIST_EN) begin
    session <= session + 1;
  end

  // ==========================================================================
  // Cell array
  // ==========================================================================

  function automatic bit fault_at(input fault_kind_t kind, input logic [ADDR_WIDTH-1:0] address);
    return session >= 0 && session < SESSIONS && faults[session].kind == kind &&
           address === ADDR_WIDTH'(faults[session].address);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cell_read(input logic [ADDR_WIDTH-1:0] address,
                                                      input logic [DATA_WIDTH-1:0] word);
    logic [DATA_WIDTH-1:0] result;
    result = word;
    if (fault_at(STUCK, address)) result[faults[session].bit_index] = faults[session].value;
    return result;
  endfunction

  // A write that moves the aggressor cell in the fault's direction acts on
  // the victim in the same clock edge
  task automatic cell_write(input logic [ADDR_WIDTH-1:0] address, input logic [DATA_WIDTH-1:0] word);
    logic [DATA_WIDTH-1:0] stored;
    logic                  previous;
    logic                  next;
    int                    victim_address;
    int                    victim_bit;

    stored = cell_read(address, word);
    if (fault_at(STUCK, address) && stored !== word) acted[session]++;

    if (fault_at(COUPLING, address)) begin
      previous       = memory[address][faults[session].bit_index];
      next           = stored[faults[session].bit_index];
      victim_address = faults[session].victim_address;
      victim_bit     = faults[session].victim_bit;
      if (previous === !faults[session].rising && next === faults[session].rising) begin
        acted[session]++;
        case (faults[session].effect)
          SET_0:   memory[victim_address][victim_bit] <= 1'b0;
          SET_1:   memory[victim_address][victim_bit] <= 1'b1;
          default: memory[victim_address][victim_bit] <= ~memory[victim_address][victim_bit];
        endcase
      end
    end

    memory[address] <= stored;
  endtask

  // ==========================================================================
  // Port A
  // ==========================================================================

  // Multiplexers, write masks, write-through and read register as in the
  // kit's functional model, so that without a fault nothing differs

  logic [ADDR_WIDTH-1:0] a_addr_mux;
  logic [DATA_WIDTH-1:0] a_din_mux;
  logic [DATA_WIDTH-1:0] a_bm_mux;
  logic                  a_men_mux;
  logic                  a_wen_mux;
  logic                  a_ren_mux;
  logic                  a_clk_mux;

  assign a_addr_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign a_din_mux  = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  assign a_bm_mux   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  assign a_men_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  assign a_wen_mux  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  assign a_ren_mux  = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  assign a_clk_mux  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  always @(posedge a_clk_mux) begin
    if (a_men_mux == 1'b1 && a_wen_mux == 1'b1) begin
      cell_write(a_addr_mux, (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux));
      if (a_ren_mux == 1'b1) begin
        a_read <= cell_read(a_addr_mux, (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux));
      end
    end else if (a_men_mux == 1'b1 && a_ren_mux == 1'b1) begin
      a_read <= cell_read(a_addr_mux, memory[a_addr_mux]);
    end
  end

  assign A_DOUT = a_read;

  // ==========================================================================
  // Port B
  // ==========================================================================

  logic [ADDR_WIDTH-1:0] b_addr_mux;
  logic [DATA_WIDTH-1:0] b_din_mux;
  logic [DATA_WIDTH-1:0] b_bm_mux;
  logic                  b_men_mux;
  logic                  b_wen_mux;
  logic                  b_ren_mux;
  logic                  b_clk_mux;

  assign b_addr_mux = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  assign b_din_mux  = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  assign b_bm_mux   = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;
  assign b_men_mux  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  assign b_wen_mux  = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  assign b_ren_mux  = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  assign b_clk_mux  = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;

  always @(posedge b_clk_mux) begin
    if (b_men_mux == 1'b1 && b_wen_mux == 1'b1) begin
      cell_write(b_addr_mux, (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux));
      if (b_ren_mux == 1'b1) begin
        b_read <= cell_read(b_addr_mux, (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux));
      end
    end else if (b_men_mux == 1'b1 && b_ren_mux == 1'b1) begin
      b_read <= cell_read(b_addr_mux, memory[b_addr_mux]);
    end
  end

  assign B_DOUT = b_read;

endmodule
