// Verilator main that runs the testbench and writes one SAIF file per activity window
#include <verilated.h>
#include <verilated_saif_c.h>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <iterator>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "Vbench___024root.h"

struct Window {
    std::string name;
    uint64_t from;
    uint64_t to;
};

// Windows come as +saif_window=NAME,FROM_PS,TO_PS and +saif_prefix=PATH
static std::vector<Window> parseWindows(int argc, char** argv, std::string& prefix) {
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {
        const char* argument = argv[index];
        if (std::strncmp(argument, "+saif_prefix=", 13) == 0) prefix = argument + 13;
        if (std::strncmp(argument, "+saif_window=", 13) != 0) continue;
        char name[64];
        unsigned long long from = 0;
        unsigned long long to = 0;
        if (std::sscanf(argument + 13, "%63[^,],%llu,%llu", name, &from, &to) != 3 || to <= from) {
            std::fprintf(stderr, "saif_windows: bad argument %s\n", argument);
            std::exit(2);
        }
        windows.push_back({name, from, to});
    }
    return windows;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "bench"}};

    std::string prefix = "activity";
    std::vector<Window> windows = parseWindows(argc, argv, prefix);
    size_t next = 0;
    std::unique_ptr<VerilatedSaifC> trace;

    uint64_t dumped = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // Verilator 5.046 leaves the activity flag unset after some assignments in timed processes of the
        // testbench (the falling edge of core_clk among them), so the trace would miss those changes. Every
        // flag is raised before a dump, and every signal is compared.
        if (trace && now != dumped) {
            std::fill(std::begin(top->rootp->__Vm_traceActivity.m_storage),
                      std::end(top->rootp->__Vm_traceActivity.m_storage), 1);
            trace->dump(now);
            dumped = now;
        }
        if (!top->eventsPending()) break;
        uint64_t upcoming = top->nextTimeSlot();

        // Stop at a window edge even when no event falls on it
        if (next < windows.size()) {
            const uint64_t edge = trace ? windows[next].to : windows[next].from;
            if (edge > now && edge < upcoming) upcoming = edge;
            if (edge == now) {
                if (trace) {
                    trace->close();
                    trace.reset();
                    ++next;
                } else {
                    // The first dump counts a toggle on every bit that is high, so a zero-length file
                    // taken at the same instant records those bits for the reader to subtract.
                    VerilatedSaifC start;
                    top->trace(&start, 99);
                    start.open((prefix + "." + windows[next].name + ".start.saif").c_str());
                    start.dump(now);
                    start.close();
                    trace.reset(new VerilatedSaifC);
                    top->trace(trace.get(), 99);
                    trace->open((prefix + "." + windows[next].name + ".saif").c_str());
                    trace->dump(now);
                    dumped = now;
                }
                continue;
            }
        }
        context->time(upcoming);
    }

    if (trace) {
        std::fprintf(stderr, "saif_windows: window %s still open at the end of the run\n",
                     windows[next].name.c_str());
        trace->close();
        return 3;
    }
    if (next < windows.size()) {
        std::fprintf(stderr, "saif_windows: window %s never started\n", windows[next].name.c_str());
        return 3;
    }
    top->final();
    return 0;
}
