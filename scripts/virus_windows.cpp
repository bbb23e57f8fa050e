// ============================================================================
// virus_windows.cpp: netlist simulation with one SAIF file per window
// ============================================================================

#include "Vtca_chip_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

// Plusarg value as an integer, or the default
static uint64_t plusarg(VerilatedContext* context, const char* name, uint64_t fallback) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name;
    if (match.size() <= prefix.size()) return fallback;
    return std::strtoull(match.c_str() + prefix.size(), nullptr, 10);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vtca_chip_tb> top{new Vtca_chip_tb{context.get(), "tca_chip_tb"}};

    // Windows
    const uint64_t from_ps   = plusarg(context.get(), "saif_from_ps=", 0);
    const uint64_t window_ps = plusarg(context.get(), "saif_window_ps=", 0);
    const uint64_t windows   = plusarg(context.get(), "saif_windows=", 0);
    const std::string prefix = context->commandArgsPlusMatch("saif_prefix=").substr(std::string("+saif_prefix=").size());
    if (from_ps == 0 || window_ps == 0 || windows == 0 || prefix.empty()) {
        std::fprintf(stderr, "virus_windows: +saif_from_ps, +saif_window_ps, +saif_windows and +saif_prefix are needed\n");
        return 2;
    }

    // One trace object per window, since a SAIF trace cannot be opened twice.
    // Each counts toggles only between its own open and close, but keeps the
    // simulation time as its duration, which the caller corrects.
    std::vector<VerilatedSaifC*> traces;
    for (uint64_t w = 0; w < windows; w++) {
        traces.push_back(new VerilatedSaifC);
        top->trace(traces.back(), 99);
    }

    // Time in ps, the timescale's precision. Both traces take the state at
    // one ps before a boundary, so that changes at the boundary itself, a
    // clk edge, count in the window that it opens.
    uint64_t window   = 0;
    uint64_t boundary = from_ps;
    bool     open     = false;
    while (!context->gotFinish()) {
        top->eval();
        if (open)
            traces[window]->dump(context->time());
        if (!top->eventsPending())
            break;
        const uint64_t next = top->nextTimeSlot();
        while (window < windows && next >= boundary) {
            context->time(boundary - 1);
            if (open) {
                traces[window]->dump(boundary - 1);
                traces[window]->close();
                window++;
            }
            open = window < windows;
            if (open) {
                const std::string name = prefix + std::to_string(window) + ".saif";
                traces[window]->open(name.c_str());
                traces[window]->dump(boundary - 1);
                std::printf("SAIF window %llu from %llu ps\n", (unsigned long long)window,
                            (unsigned long long)boundary);
            }
            boundary += window_ps;
        }
        context->time(next);
    }
    if (window < windows) {
        std::printf("SAIF windows: the run ended in window %llu of %llu\n", (unsigned long long)window,
                    (unsigned long long)windows);
        return 1;
    }
    top->final();
    return 0;
}
