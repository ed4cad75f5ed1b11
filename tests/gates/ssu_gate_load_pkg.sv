// Shared state of the gate probes, the load rules and the load monitor.
package ssu_gate_load_pkg;

  logic   enable_of [string];          // enable pin of each gate, by instance path
  longint clock_edges [string];        // rising edges at each gate's clock pin
  logic   due [string];                // a load of the gate's group is due at the coming edge
  longint differs [string];            // edges at which a gated register differed from its shadow
  logic   test_mode = 1'bx;

  // Instance path of the scope that holds a bound instance
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

endpackage
