package stuck_bit_pkg;

  // the faulty macro as its path below dut, empty for none
  string target;
  logic value;
  localparam int BIT = 5;

  // netlists escape flattened names (\u_bank_u.u_macro ), so backslashes and spaces are dropped before comparing
  function automatic string plain(string scope);
    string path;

    path = "";
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] != "\\" && scope[i] != " ") path = {path, scope.substr(i, i)};
    end
    return path;
  endfunction

  function automatic bit chosen(string path);
    string tail;

    if (target.len() == 0) return 0;
    tail = {".dut.", target, ".u_stuck_bit"};
    if (path.len() < tail.len()) return 0;
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

endpackage
