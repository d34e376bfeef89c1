#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.size() <= name.size() + 2) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string file = plusarg(*context, "vcd");
    const std::string start_text = plusarg(*context, "window_start_ps");
    const std::string length_text = plusarg(*context, "window_ps");
    if (file.empty() || start_text.empty() || length_text.empty()) {
        std::fprintf(stderr, "power_main: +vcd, +window_start_ps and +window_ps are required\n");
        return 2;
    }
    const uint64_t start = std::stoull(start_text);
    const uint64_t end = start + std::stoull(length_text);

    // The tiles are libraries of their own, which find their place in the trace under the
    // model's default name (TOP) and exist only once the model has run its initial blocks.
    // The trace is therefore attached when the window opens.
    const std::unique_ptr<Vpower> model{new Vpower{context.get()}};
    VerilatedVcdC trace;

    // SIMULATION
    // Time stops at both ends of the window even when no event falls there, so the file
    // begins at 0 and ends exactly at the window's length. The reader takes its span from it.
    bool opened = false;
    bool closed = false;
    while (!context->gotFinish()) {
        model->eval();
        const uint64_t now = context->time();
        if (!opened && now == start) {
            model->trace(&trace, 99);
            trace.open(file.c_str());
            opened = true;
        }
        if (opened && !closed) {
            trace.dump(now - start);
            if (now == end) {
                trace.close();
                closed = true;
            }
        }
        if (!model->eventsPending()) break;
        uint64_t next = model->nextTimeSlot();
        if (!opened && next > start) next = start;
        if (opened && !closed && next > end) next = end;
        context->time(next);
    }
    model->final();

    if (!closed) {
        if (opened) trace.close();
        std::fprintf(stderr, "power_main: the run ended before the window closed at %llu ps\n",
                     static_cast<unsigned long long>(end));
        return 3;
    }
    return 0;
}
