// Windowed trace of a bench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // Read the window, in simulator time units
    std::string file;
    uint64_t from = 0;
    uint64_t to = 0;
    const char* arg = context->commandArgsPlusMatch("trace_file=");
    if (arg[0]) file = arg + std::string("+trace_file=").size();
    arg = context->commandArgsPlusMatch("trace_from=");
    if (arg[0]) from = std::strtoull(arg + std::string("+trace_from=").size(), nullptr, 10);
    arg = context->commandArgsPlusMatch("trace_to=");
    if (arg[0]) to = std::strtoull(arg + std::string("+trace_to=").size(), nullptr, 10);

    const std::unique_ptr<Vbench> top{new Vbench{context.get()}};
    VerilatedVcdC trace;
    if (!file.empty()) top->trace(&trace, 99);

    // Run the bench, dumping only inside the window
    bool tracing = false;
    bool traced = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !traced && !tracing && now >= from) {
            trace.open(file.c_str());
            tracing = true;
            std::printf("trace: window opened at %llu\n", static_cast<unsigned long long>(now));
        }
        if (tracing) trace.dump(now);
        if (tracing && now >= to) {
            trace.close();
            tracing = false;
            traced = true;
            std::printf("trace: window closed at %llu\n", static_cast<unsigned long long>(now));
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) trace.close();
    top->final();
    return 0;
}
