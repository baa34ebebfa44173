// Clock gate check tallies

package gate_check_pkg;

  typedef enum int {
    STATE = 0,
    SRAM = 1,
    REGFILE = 2
  } check_t;

  localparam int CHECKS = 3;

  int     instances [CHECKS] = '{default: 0};
  int     compared_instances [CHECKS] = '{default: 0};
  longint compared_cycles [CHECKS] = '{default: 0};
  longint closed_edges [CHECKS] = '{default: 0};
  longint mismatches [CHECKS] = '{default: 0};

endpackage
