package bist_fault_pkg;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL,
    ADDRESS_ALIAS,
    ADDRESS_NONE,
    COUPLING_INVERT,
    COUPLING_FORCE
  } fault_kind_t;

  // address and bit_index name the faulty cell, or the faulty address of an
  // address fault. other_address and other_bit name the aggressor of a
  // coupling fault, and other_address the word that an aliased address reaches.
  typedef struct {
    fault_kind_t kind;
    int address;
    int bit_index;
    int other_address;
    int other_bit;
    bit on_rise;
    bit forced;
  } fault_t;

  localparam int BANKS = 16;

  // cycles that must pass without an access on either side of a change of A_BIST_EN
  localparam int SELECT_MARGIN = 4;

  fault_t faults[BANKS];
  int margin_errors = 0;

  // test accesses so far, and the count and address at the first test read
  // that differs from a fault-free memory (-1 for none)
  int accesses[BANKS];
  int first_wrong_access[BANKS];
  int first_wrong_address[BANKS];

  function automatic fault_t clean();
    fault_t fault;
    fault.kind = NO_FAULT;
    fault.address = 0;
    fault.bit_index = 0;
    fault.other_address = 0;
    fault.other_bit = 0;
    fault.on_rise = 1'b0;
    fault.forced = 1'b0;
    return fault;
  endfunction

  function automatic fault_t cell_fault(fault_kind_t kind, int address, int bit_index);
    fault_t fault = clean();
    fault.kind = kind;
    fault.address = address;
    fault.bit_index = bit_index;
    return fault;
  endfunction

  function automatic fault_t address_fault(fault_kind_t kind, int address, int other_address);
    fault_t fault = clean();
    fault.kind = kind;
    fault.address = address;
    fault.other_address = other_address;
    return fault;
  endfunction

  function automatic fault_t coupling_fault(fault_kind_t kind, int aggressor_address, int aggressor_bit, bit on_rise,
                                      int victim_address, int victim_bit, bit forced = 1'b0);
    fault_t fault = clean();
    fault.kind = kind;
    fault.address = victim_address;
    fault.bit_index = victim_bit;
    fault.other_address = aggressor_address;
    fault.other_bit = aggressor_bit;
    fault.on_rise = on_rise;
    fault.forced = forced;
    return fault;
  endfunction

  function automatic string describe(fault_t fault);
    case (fault.kind)
      NO_FAULT: return "clean";
      STUCK_AT_0, STUCK_AT_1, NO_RISE, NO_FALL:
        return $sformatf("%s at word %0d bit %0d", fault.kind.name(), fault.address, fault.bit_index);
      ADDRESS_ALIAS: return $sformatf("address %0d reaches word %0d", fault.address, fault.other_address);
      ADDRESS_NONE: return $sformatf("address %0d reaches no word", fault.address);
      COUPLING_INVERT:
        return $sformatf("%s of word %0d bit %0d inverts word %0d bit %0d", fault.on_rise ? "rise" : "fall",
                         fault.other_address, fault.other_bit, fault.address, fault.bit_index);
      default:
        return $sformatf("%s of word %0d bit %0d forces word %0d bit %0d to %0d", fault.on_rise ? "rise" : "fall",
                         fault.other_address, fault.other_bit, fault.address, fault.bit_index, fault.forced);
    endcase
  endfunction

endpackage
