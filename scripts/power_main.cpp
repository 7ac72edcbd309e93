// ============================================================================
// power_main.cpp : Testbench driver with a SAIF dump over one window
// ============================================================================

#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vrsp_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// The bench writes no files itself, so the dump is opened and closed here, between +power_from_ns and
// +power_to_ns. The run stops at the end of the window, before the bench's verdict.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const char* from_arg = context->commandArgsPlusMatch("power_from_ns=");
    const char* to_arg = context->commandArgsPlusMatch("power_to_ns=");
    const char* saif_arg = context->commandArgsPlusMatch("saif=");
    if (!*from_arg || !*to_arg || !*saif_arg) {
        VL_PRINTF("POWER missing +power_from_ns, +power_to_ns or +saif\n");
        return 2;
    }
    const uint64_t from_ps = std::strtoull(std::strchr(from_arg, '=') + 1, nullptr, 10) * 1000;
    const uint64_t to_ps = std::strtoull(std::strchr(to_arg, '=') + 1, nullptr, 10) * 1000;
    const std::string saif_path = std::strchr(saif_arg, '=') + 1;

    const std::unique_ptr<Vrsp_tb> top{new Vrsp_tb{context.get()}};
    VerilatedSaifC saif;
    bool dumping = false;

    while (!context->gotFinish()) {
        top->eval();
        if (dumping) saif.dump(context->time());
        if (context->time() >= to_ps) break;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
        if (!dumping && context->time() >= from_ps) {
            top->trace(&saif, 99);
            saif.open(saif_path.c_str());
            dumping = true;
            VL_PRINTF("POWER window from %llu ns\n", static_cast<unsigned long long>(context->time() / 1000));
        }
    }

    if (!dumping || context->time() < to_ps) {
        VL_PRINTF("POWER run ended at %llu ns, before the window closed\n",
                  static_cast<unsigned long long>(context->time() / 1000));
        return 1;
    }
    saif.close();
    VL_PRINTF("POWER window to %llu ns\n", static_cast<unsigned long long>(context->time() / 1000));
    top->final();
    return 0;
}
