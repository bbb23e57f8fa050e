// ============================================================================
// virus_windows.cpp: netlist simulation with one SAIF file per window
// ============================================================================

#include "Vtca_chip_tb.h"
#include "Vtca_chip_tb___024root.h"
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
    const std::string match{context->commandArgsPlusMatch(name)};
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
    const uint64_t window_ps = plusarg(context.get(), "saif_window_ps=", 0);
    const uint64_t windows   = plusarg(context.get(), "saif_windows=", 0);
    const std::string prefix_arg{context->commandArgsPlusMatch("saif_prefix=")};
    const std::string prefix = prefix_arg.size() > 13 ? prefix_arg.substr(13) : "";
    if (window_ps == 0 || windows == 0 || prefix.empty()) {
        std::fprintf(stderr, "virus_windows: +saif_window_ps, +saif_windows and +saif_prefix are needed\n");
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

    // Time in ps, the timescale's precision. The first window opens at the
    // first rising edge of mp_clk with mp_epoch high, where the bench takes
    // the strobe of the first stream. Both traces take the state at one ps
    // before a boundary, so that changes at the boundary itself, a clk edge,
    // count in the window that it opens. Pins are not judged in the first
    // microsecond, before the chip reset has acted on the random start.
    Vtca_chip_tb___024root* root = top->rootp;
    uint64_t window   = 0;
    uint64_t boundary = 0;
    bool     open     = false;
    bool     started  = false;
    CData    mp_clk   = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (open)
            traces[window]->dump(context->time());
        if (!started && context->time() > 1000000 && root->tca_chip_tb__DOT__mp_clk && !mp_clk && root->tca_chip_tb__DOT__mp_epoch) {
            started  = true;
            boundary = context->time();
            std::printf("SAIF windows from %llu ps\n", (unsigned long long)boundary);
            context->time(boundary - 1);
            traces[0]->open((prefix + "0.saif").c_str());
            traces[0]->dump(boundary - 1);
            traces[0]->dump(boundary);
            open      = true;
            boundary += window_ps;
        }
        mp_clk = root->tca_chip_tb__DOT__mp_clk;
        if (!top->eventsPending())
            break;
        const uint64_t next = top->nextTimeSlot();
        while (open && next >= boundary) {
            context->time(boundary - 1);
            traces[window]->dump(boundary - 1);
            traces[window]->close();
            window++;
            open = window < windows;
            if (open) {
                const std::string name = prefix + std::to_string(window) + ".saif";
                traces[window]->open(name.c_str());
                traces[window]->dump(boundary - 1);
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
