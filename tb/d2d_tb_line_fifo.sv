// First-in first-out list of lines
`timescale 1ns/1ps
//
// The simulator (5.046) loses the contents of a queue held in an array when pop_front
// is called with a variable index, so each list of lines is an object of its own.
class d2d_tb_line_fifo;

  d2d_tb_line lines [$];

  function void push(d2d_tb_line line);
    lines.push_back(line);
  endfunction

  function d2d_tb_line pop();
    return lines.pop_front();
  endfunction

  function d2d_tb_line at(int index);
    return lines[index];
  endfunction

  function int size();
    return lines.size();
  endfunction

  function void clear();
    lines.delete();
  endfunction

endclass
