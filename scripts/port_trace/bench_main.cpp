// Bench main with a port trace

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vmlt_tracker_tb.h"

int main(int argc, char** argv, char**) {
    Verilated::debug(0);
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->traceEverOn(true);
    contextp->threads(1);
    contextp->commandArgs(argc, argv);
    const std::unique_ptr<Vmlt_tracker_tb> topp{new Vmlt_tracker_tb{contextp.get(), ""}};

    // Open the trace named by +port_trace=
    const std::string prefix = "+port_trace=";
    const std::string match = contextp->commandArgsPlusMatch("port_trace=");
    if (match.size() <= prefix.size()) {
        std::fprintf(stderr, "port_trace: no +port_trace=FILE given\n");
        return 1;
    }
    const std::string path = match.substr(prefix.size());
    VerilatedVcdC trace;
    topp->trace(&trace, 99);
    trace.open(path.c_str());
    if (!trace.isOpen()) {
        std::fprintf(stderr, "port_trace: cannot open %s\n", path.c_str());
        return 1;
    }

    // Dump the settled values of every time slot
    while (VL_LIKELY(!contextp->gotFinish())) {
        topp->eval();
        trace.dump(contextp->time());
        if (!topp->eventsPending()) break;
        contextp->time(topp->nextTimeSlot());
    }

    topp->final();
    trace.close();
    contextp->statsPrintSummary();
    return 0;
}
